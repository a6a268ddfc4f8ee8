Release 1.1 timed at 800 ps
===========================

Before any layout of the 1.25 GHz grade, the routed database of release 1.1
(run 022, commit ``e01d857``) was timed at 800 ps with the grade's functional
constraints, ``constraints/nleq_fast_func.sdc``, on its own extracted
parasitics at SS (``make fast-cones``, ``flow/scripts/slack_cones.tcl``). A
cell counts as in a negative-slack cone where a path through one of its pins
misses. Gates lose their module names in the flat netlist, so each joins the
unit of the nearest named register, macro or port that it drives
(``flow/scripts/units.tcl``). The tree, port and hold buffers stay with the
top level.

::

   worst slack max -64.00
   CONES total cells 40312 cone 8086 needed 1957

Cells by unit
-------------

The needed column is each cone cell's share of a full swap: its slack over the
86 ps that a path of 631 ps of logic gains with every cell in SLVT (17% faster
at SS on the four fifths of the delay that is not wire), at most one cell.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 14 16

   * - Unit
     - Cells
     - In cones
     - Flops in cones
     - Needed
     - Worst (ps)
     - SLVT cap
   * - ``u_combiner0``
     - 8,866
     - 1,481
     - 135
     - 242
     - -61.9
     - 1,860
   * - ``u_combiner1``
     - 8,214
     - 1,020
     - 109
     - 151
     - -64.0
     - 1,280
   * - ``u_update``
     - 5,647
     - 2,385
     - 153
     - 612
     - -48.4
     - 2,990
   * - ``u_slicer0``
     - 3,221
     - 1,382
     - 67
     - 373
     - -55.6
     - 1,730
   * - ``u_slicer1``
     - 3,088
     - 1,323
     - 65
     - 473
     - -64.0
     - 1,660
   * - ``u_basis0``
     - 2,421
     - 159
     - 13
     - 33
     - -30.7
     - 200
   * - ``u_basis1``
     - 2,341
     - 78
     - 3
     - 15
     - -32.3
     - 100
   * - ``u_window``
     - 608
     - 122
     - 81
     - 21
     - -45.7
     - 160
   * - ``u_input_parser``
     - 381
     - 14
     - 11
     - 4
     - -32.3
     - 20
   * - ``u_config_pipe``
     - 1,647
     - 9
     - 2
     - 1
     - -11.5
     - 20
   * - ``u_context_bank``
     - 1,650
     - 11
     - 0
     - 2
     - -23.8
     - 20
   * - ``u_history``
     - 632
     - 10
     - 8
     - 0
     - -8.1
     - 20
   * - ``u_flag_pipe``
     - 134
     - 5
     - 0
     - 1
     - -33.6
     - 10
   * - ``u_output``
     - 1,059
     - 3
     - 0
     - 0
     - -21.1
     - 10
   * - ``u_reset``
     - 11
     - 0
     - 0
     - 0
     - met
     - 0
   * - top level (tree, hold and port buffers)
     - 392
     - 84
     - 0
     - 28
     - -64.0
     - 0
   * - total
     - 40,312
     - 8,086
     - 647
     - 1,957
     - -64.0
     - 10,080

Worst path by class
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Class
     - Slack (ps)
     - Endpoint
   * - input stream to the first-stage gate enables
     - +70.2
     - ``u_input_parser.u_lane1_in_gate.u_cell/ENA``
   * - combiner C1 (partial products into the carry-save tree)
     - -45.7
     - ``u_combiner0.c1_q_sum[100]``
   * - combiner C2 (carry-save tree)
     - -7.1
     - ``u_combiner0.c2_i_round``
   * - combiner C3 (add, round, saturate)
     - +42.8
     - ``u_combiner1.c3_y_q[9]``
   * - basis trees
     - -32.3
     - ``u_basis1.b1_round``
   * - gradient tree
     - -34.8
     - ``u_update.gradient_i[22]``
   * - update (U, coefficient registers)
     - -39.4
     - ``u_update.g_coef[0].value[17]``
   * - update lanes (regressor products)
     - -48.4
     - ``u_update.lane1_iq[19]``
   * - slicer
     - -64.0
     - ``u_slicer1.s1_power[14]``
   * - output port
     - +99.0
     - ``m_axis_tdata[8]``
   * - ``scan_en`` (shift mode)
     - not changed by the grade
     - the shift constraints are 1.0's

What it decided
---------------

The worst miss is 64 ps, in the slicer's power stage, and every class
that misses is within 75% of the 86 ps that a full swap gains. The carry-save
trees of C1 and C2 do not fail as a whole: 2,501 of the combiners' 17,080
cells lie in cones, not the 12,000 that the plan allowed for. The estimate of
cells needed is 1,957 (4.9% of cells) and every cone cell together is 8,086
(20.1%), both inside the 28% share (11,287 cells). No stage is rebalanced
before the first run, and the RTL stays 1.1's.

Each unit's cap is 1.25 times its cone count, rounded up to ten, as a bound
on what the layout may swap, since a new placement moves the cones. The caps
add up to 10,080 cells (25.0%). The tree, the hold buffers and the clock gates
stay LVT, except the first-stage gates of the input stream, which may be
SLVT; with 70 ps to spare at 800 ps they need no swap. Flops may be swapped
where their own paths miss and count against their unit's cap.

Not run here: the fast corner and the shift mode, since the grade keeps 1.0's
shift constraints; hold at 800 ps does not change with the period.
