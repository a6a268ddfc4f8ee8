scan_en timed as data in the shift mode
=======================================

Until commit ``e6654ac`` the func constraints held ``scan_en`` at 0 and the
shift constraints at 1 by case analysis, so no sign-off mode timed it; only
the layout flow saw its paths, with ``scan_en`` left free in the func
constraints through an environment variable. Commit ``e6654ac`` takes the
case analysis out of the shift constraints, holds ``scan_en`` at 0 in the func
constraints with no environment branch, repairs the shift mode after the tree
in a session of its own, and runs the ECO in both modes.

Before
------

The routed layout of run 014, timed again with the new shift constraints
(``flow/scripts/stage_report.tcl`` on its ``6_final.odb``, extracted):

::

   FIGURE shift_hold_wns_ps 9.4
   FIGURE scan_en_setup_ps 9167.3
   FIGURE scan_en_hold_ps 24.5
   Mode shift, worst scan_en hold path at the fast corner
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_context_bank.g_ram[2].u_ram.u_macro
                                 24.51   slack (MET)

So the failing case did not occur in that layout, because the flow had
timed ``scan_en`` as data; sign-off had not checked it.

With the flow no longer leaving ``scan_en`` free, the shift mode after the
tree, before its own repair (``4_2_cts_shift``):

::

   SHIFT before hold_wns_ps -43.9
   SHIFT before slew_violations 4
   SHIFT after hold_wns_ps 10.0
   SHIFT after slew_violations 0

The miss was ``scan_en`` straight to the SE pin of
``u_window.write_pointer[4]$_SDFFE_PP0P_`` beside the port, with no buffer
between them; the repair put three hold buffers there.

After
-----

Routed (stage report, extracted): func setup +25.1 ps at SS, hold +9.1 ps at
FF in both modes, worst ``scan_en`` hold +18.1 ps at FF. The ECO found no miss
in either mode and passed the routed database on.

The whole sign-off on that build (``signoff run``, commit ``e6654ac``) passed
every group but the record, whose figures moved as expected: 25,435 timed
endpoints against 20,462 recorded, since the shift mode now times every SE pin
and clock-gate enable, one case analysis fewer, and 2.6% more wire. The shift
mode's slack items:

::

   setup/shift/SS | 8.771 ns (at least 0), scan_en to u_combiner1.u_gate_c1.u_cell/SE
   hold/shift/SS  | 0.017772 ns (at least 0), scan_en to u_slicer1.s3_point_q_sum[6]$_DFF_P_/SE
   hold/shift/TT  | 0.014388 ns (at least 0), u_combiner0.u_coef_copy.copy_q[88]$_SDFF_PP0_/QN to u_combiner1.c2_i_sum[13]$_DFF_P_/SI
   hold/shift/FF  | 0.009176 ns (at least 0), u_basis0.b1_x_i[9]$_DFF_P_/QN to u_basis0.b2_e2[7]$_DFF_P_/SI
   FAIL  record       12 of 15 items passed
         fail exceptions: 1, recorded as 2 (within 0.02)
         fail timed_endpoints: 25435, recorded as 20462 (within 409)
         fail wire_length_um: 2.4075e+05, recorded as 2.3467e+05 (within 4.69e+03)
   SIGNOFF FAIL nleq (not signed off): 28 passed; failed: record

Setup +33.7 ps at SS and hold +9.2 ps at FF. The record is renewed by the
closure run (run 020).
