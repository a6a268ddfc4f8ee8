Release 1.1
===========

A fresh clone of commit ``e01d857`` with an empty build folder and an empty
``HOME`` ran ``make signoff``, which builds and signs off release 1.0 and
then the SRAM clock-gating ECO of release 1.1 on 1.0's final database, and
then ``signoff run signoff/nleq_eco.toml --release`` (with its own
``--out``).

::

   SIGNOFF PASS nleq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS: four-state reset
   PASS: every target measured and met
   ECO gates inserted 7
   ECO decap cells removed 0
   ECO nets rerouted 31
   ECO router violations 0
   ECO func result unchanged: no setup, hold, slew or capacitance violation
   ECO shift result unchanged: no setup, hold, slew or capacitance violation
   PASS  frozen       5 of 5 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS nleq-eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS: placed netlist equal to the RTL
   PASS: four-state reset
   power_sram_idle_known_mw         0.644 mW             < 1 mW         pass
   power_quarter_ratio_pct          28.2 %               <= 40%         pass
   power_idle_ratio_pct             3.0 %                <= 15%         pass
   power_block_quarter_ratio_pct    28.5 %               <= 40%         pass
   power_block_idle_known_ratio_pct 3.7 %                <= 15%         pass
   power_idle_known_unknown_pct     0.000 %              < 1%           pass
   PASS: every target measured and met

   signoff run signoff/nleq_eco.toml --release
   PASS  frozen       5 of 5 items passed, 172 s
   PASS  drc          3 of 3 items passed, 561 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nleq-eco: 30 passed; not applicable: lock, antenna, levels, faults

The release run's report gives ``release: true`` and no check left out.

Release 1.0 came out as in runs 020 and 021: the same final DEF byte for
byte, the record check within 2% of ``runs/signoff.csv``, and its own
measurements met with the standard-cell targets. The ECO's final DEF and its
gate log equal those of run 022 byte for byte, and so every figure of run 022
stands: setup +33.0 ps at SS, hold +6.1 ps at FF, nine cells added and none
moved, resized or removed, SRAM clock pins +1.5 to +16.1 ps from the
registers' mean at SS, 2,369 hold buffers as in 1.0, block power 40.87 mW at
full load with 28.5% at quarter load and 3.7% at idle from a known state, and
the SRAMs at 0.644 mW at idle. The views that sign-off rebuilt equal
``views/nleq.lef`` and ``views/1.1``.

The lock check is not applicable in a clone with no copy of the locked
limits beside it; in the working checkout ``signoff lock`` passes. The rule
deck sampled 38 of the 187 windows. The equivalence check of sign-off notes
that 127 of 15,108 compare points of the ECO's netlist rest on 20,000 random
cycles; the project's own equivalence job proved the netlist equal to the
patched RTL with ``scan_en`` held low.

CI on a fresh clone of ``f5a80de`` (``.ci/run`` with an empty ``HOME`` and no
other environment), which differs from the release commit only in the
README, printed ``8 passed, 0 failed`` after 214 s, with the testbench on the
patched RTL as its new step (``ci-eco``, 20 s).

The equivalence job was seen to fail on a bad input: run on 1.0's final
database against the patched RTL it ended ``NOT-EQUIVALENT`` with the seven
gates as ``registers without partner (clock gates)``. The power measurement's
block set failed with an idle limit of 2.9%, on both the cells' idle ratio
(3.0%) and the block's (3.7%), and on 1.0's netlist, whose SRAM clocks run
every cycle, it failed the block's ratios and the SRAMs' idle power.
