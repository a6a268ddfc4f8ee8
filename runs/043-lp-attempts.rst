nleq_lp attempts 2 to 4: scan shift and outline
===============================================

Attempt 1 of run 042 passed the whole sign-off, but the project's own scan
shift run on its final netlist failed. This run found the cause in synthesis,
changed the recipe, sized the outline again from the changed recipe (design
review K3) and laid the part out in it. Every layout ran on 8 threads, in
about five minutes from synthesis to the final database.

Attempt 1: the scan shift
-------------------------

``make lp-signoff`` on attempt 1 (final DEF ``d8150152``, at ``b0e5906``)
gave ``SIGNOFF PASS nleq_lp: 30 passed``, but ``make lp-metrics`` failed on
the scan target::

   chain 0: 258 bits compared after 605 shifts, 51 mismatches
   chain 1: 257 bits compared after 606 shifts, 0 mismatches
   SCAN SHIFT FAIL

Chain 0 shifted one bit late from its first compared bit on, with two
unknown bits at the start. The netlist held one clock gate that the RTL does
not have, ``clockgate$_1`` (ICGx4), with its test enable on a tie-low cell,
in front of three flops of ``u_input_parser.switch_age``. Synthesis with power
as its goal turns register enables into clock gates of its own, and said so::

   Note: [SEQ-011] module nleq: 1 clock gates for 3 bits, of which 0 keep a multiplexer

With ``scan_en`` high and the gate's enable low, those three flops hold
instead of shifting. Sign-off traced the chains through the flops'
scan pins and simulated the functional mode, so only the shift simulation
could see it. The recipe now turns that gating off (``set_clock_gating -off``
in the synthesis script), so the only clock gates are the RTL's, each with
``scan_en`` as its test enable. Attempt 1's sign-off result stands in run
042; its database is not the part.

In the same measurement run, the proof of attempt 1's synthesized netlist
against 1.1's patched RTL (``make lp-equiv-rtl``) also failed, undecided::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 836 s
   FAIL: the netlist is not proven equal to the RTL

It ran beside a mutant proof on four other CPUs. Without the inferred gate,
the same job proved attempt 4's netlist in 117 s (run 044), so the extra gate,
whose registers had no partner in the RTL, is the likely cause; the job was
not run on attempt 1 again.

Attempt 2: the same outline
---------------------------

Without the inferred gate, synthesis gave 40,207 cells and 7,174.8 um²
(attempt 1: 40,593 and 7,199.5 um²), a new draw of the whole netlist rather
than three multiplexers more. In attempt 1's outline (``FLOORPLAN_CELL_AREA``
5,197 um²) the part routed at 53.52%, 0.02 points inside the band, and the
scan shift on its final netlist passed on all eight chains with no mismatch.
Since the recipe changed, the outline was sized again rather than kept.

Outline trial
-------------

``make lp-outline-trial`` lays the recipe out in 1.0's outline
(``FLOORPLAN_CELL_AREA`` 5,776 um²) in a build variant of its own, and
``scripts/outline_area.py`` derives the part's cell area from the routed
figures::

   outline_area: trial routed 5305.6 um2 of cells and taps at 49.71% utilization
   outline_area: FLOORPLAN_CELL_AREA 5121 um2 (routed less 3.6%)
   outline_area: in use 5197 um2, change -76 um2

The trial grew from 5,219.2 um² at placement to 5,305.6 um² routed, 1.7%.
The script was seen to fail on a figures file of the global route stage and
on a file with an unparsed line.

Attempts 3 and 4
----------------

============================ ============ ============ ============
Figure                       Attempt 2    Attempt 3    Attempt 4
============================ ============ ============ ============
``FLOORPLAN_CELL_AREA``      5,197 um²    5,121 um²    5,161 um²
Die                          154.818 x    154.170 x    154.548 x
                             103.410 um   102.870 um   103.140 um
Setup at placement (flow)                 +6.9 ps      +53.4 ps
Buffers and hold buffers                  959 and 525  271 and 446
after the tree
Cells and taps, placed                    5,247.4 um²  5,228.3 um²
Cells and taps, routed       5,314.1 um²  5,384.5 um²  5,302.0 um²
Routed utilization           53.52%       54.53%       53.68%
Standard cells at full load  22.977 mW    23.515 mW    23.133 mW
(share of 1.1's 28.111 mW)   (81.7%)      (83.6%)      (82.3%)
Repair buffers               2.070 mW     2.291 mW     1.972 mW
Clock tree cells             295, 0.715   305, 0.757   423, 0.816
                             mW           mW           mW
Flops' own power             4.505 mW     4.716 mW     4.505 mW
============================ ============ ============ ============

Attempt 3, in the outline of the trial, came out 0.03 points over the band:
its placement left +6.9 ps of setup, against +44.0 ps in the trial, and the
repair after the tree added 959 buffers, against 268 in the trial, so its
cells grew by 2.6% from placement. Between attempts 2 and 3 the routed
utilization falls by about 0.013 points per um² of ``FLOORPLAN_CELL_AREA``,
which puts 54.0% at 5,161 um². Attempt 4 there routed at 53.68%, inside the
band, and is the part that went to sign-off (run 044). Its placement grew by
1.4% to the routed design. The floorplan check now projects the placement by
2.6%, the growth of attempt 3, and passed on attempt 4::

   PASS die area 15940.1 um2 at most 17260.6 um2
   PASS projected utilization 54.10% with the part's allowance of 2.6% within 54.0 +- 0.5%
   Floorplan check: all passed

With that allowance, attempt 3's placement projects to (5,247.4 x 1.026 +
2,574.9) / 14,597.4 = 54.52%, over the band (computed from its placement
figures; the check itself ran on attempt 3 with the trial's 1.7% and passed
at 54.20%).

The three results spread over a point for 76 um² of outline, so the band of
half a point holds one layout in the derived outline, not every draw of the
netlist or placement. A change of the recipe, of the synthesis or of the
placement can move the part out of the band again, and the floorplan check is
the guard at placement.

Breakdown of each attempt
-------------------------

Attempts 2 and 3 were overwritten by the next attempt, so ``make
lp-area-attempt LP_AREA=5197`` and ``LP_AREA=5121`` laid them out again in
variants of their own, at ``5f7e6c0``, and broke each down beside 1.1 in the
same run (rows above; attempt 4's breakdown is in run 044). Their final DEFs
equal the overwritten attempts' byte for byte (``a464d32d`` and
``143f1eb1``), so the layouts repeat exactly on 8 threads. The three attempts
lie within 0.54 mW of each other, all below the target of 93%: they share the
recipe, and differ where placement and repair differ, as in attempt 3's
repair buffers (+0.22 mW over attempt 2) and its flops' own power, and in
attempt 4's clock tree, which holds 118 more cells than attempt 3's for the
same settings. Attempt 4 was chosen for its utilization, not its power.

Not run
-------

The outline trial was not broken down. The cause of attempt 4's larger clock
tree was not analysed.
