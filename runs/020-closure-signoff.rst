Closure sign-off from a clean checkout
======================================

A fresh clone of commit ``f705d99`` with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record``: the whole flow from synthesis, with
``scan_en`` timed as data in the shift mode (run 015), decap cells before
detailed routing (run 016) and the clock rule on the tree's upper levels (run
019), the hand-off views, the whole sign-off with the outline goal and the
views' rebuilt check, the four-state reset run and the project's own
measurements.

::

   SHIFT before hold_wns_ps -43.9
   SHIFT after hold_wns_ps 10.0
   CLOCK NDR CLOCK_TRUNK on 54 upper-level nets, which had: CTS_NDR_0 28 default 26
   DECAP total 18685 cells, 3359.4 um2, 61.8 pF estimated
   ECO func result unchanged: no setup, hold, slew or capacitance violation
   ECO shift result unchanged: no setup, hold, slew or capacitance violation
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 560 s
   SIGNOFF PASS nleq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS: four-state reset
   PASS: every target measured and met

The record check is not applicable in a run that writes the record; the new
``runs/signoff.csv`` is committed from this run. The lock check is not
applicable in a clone with no copy of the locked limits beside it. The rule
deck sampled 38 of the 187 windows, with 0 violations and 25,779 markers in 12
rules that stock blocks break too.

Sign-off slack of the shift mode, where ``scan_en`` is now data:

::

   setup/shift/SS | 8.7645 ns (at least 0), scan_en to u_combiner1.u_gate_c1.u_cell/SE
   hold/shift/SS  | 0.020037 ns (at least 0), scan_en to u_slicer1.s3_point_q_sum[5]$_DFF_P_/SE
   hold/shift/FF  | 0.009142 ns (at least 0), u_basis1.b3_x_i[3]$_DFF_P_/QN to u_basis1.b4_x_i[1]$_DFF_P_/SI
   goals | die_area_um2 | 17261 (at most 17261)

The flow's stage report of the final database puts the worst ``scan_en`` hold
path at FF at +18.1 ps, to the SE pin of ``u_window.write_pointer[4]`` beside
the port, and the worst ``scan_en`` setup path at +8,746.8 ps, to the test
enable of ``u_combiner1.u_gate_c1.u_cell``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 014 (``9b4ddc2``)
     - Run 020 (``f705d99``)
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks, die area goal and rebuilt views included
   * - setup at SS, hold at FF
     - +35.6 ps, +9.0 ps
     - +33.0 ps, +9.1 ps
   * - shift mode
     - ``scan_en`` held at 1, not timed
     - ``scan_en`` timed: setup +8.765 ns, hold +20.0 ps at SS
   * - timed endpoints
     - 20,462
     - 25,435
   * - port registers from the mean arrival (sign-off's port skew)
     - 6.5 ps
     - 13.6 ps, ``u_reset.g_copy[3].reset_q`` at SS, func (limit 30 ps)
   * - clock skew, clock pin slew (sign-off, TT)
     - 44.1 ps slew
     - 24.4 ps skew, 43.8 ps slew
   * - static IR drop, VDD
     - 1.36%
     - 1.36% (9.49 mV)
   * - placed cells (no fill, decap or tap)
     - 39,943
     - 40,303
   * - utilization (decap and fill left out)
     - 53.92%
     - 54.02%
   * - decap cells
     - 0
     - 18,685 (3,359.4 um², about 61.8 pF)
   * - clock nets with a rule
     - 43, tree builder's double spacing
     - 54 double width and spacing, 15 tree builder's
   * - wire length
     - 234,667 um
     - 240,656 um
   * - full, quarter, idle power (standard cells, TT)
     - 27.98, 7.96, 0.93 mW
     - 28.15, 8.02, 0.93 mW
   * - quarter and idle share of full load
     - 28.5%, 3.3%
     - 28.5%, 3.3%
   * - SRAM power from their Liberty, full / quarter / idle
     - not reported
     - 21.85 / 21.88 / 21.85 mW
   * - SLVT share, gated flops, loop
     - 0%, 98.02%, 12 cycles
     - 0%, 98.02%, 12 cycles
   * - die
     - 161.028 x 107.190 um
     - 161.028 x 107.190 um (17,260.6 um²)

The clock report (``make clock-report``) of the same database: mean insertion
delay 201.1 / 146.1 / 115.4 ps, register skew 24.2 / 17.2 / 15.3 ps and
slowest clock pin transition 62.2 / 45.6 / 37.4 ps at SS / TT / FF.

Two more draws of the rule deck ran on the same build
(``signoff run signoff/nleq.toml --only drc --seed 2`` and ``--seed 3``, each
with its own ``--out``), each on 38 of the 187 windows:

::

   --seed 2: PASS  drc          3 of 3 items passed, 473 s
             note: 25385 markers lie in 13 rules that stock blocks break too, and are not judged
   --seed 3: PASS  drc          3 of 3 items passed, 446 s
             note: 25176 markers lie in 12 rules that stock blocks break too, and are not judged
