SUMATRA-NLEQ design review
==========================

The architecture was reviewed before any design work from the requirements
and the architecture description alone. The review worked concrete cases
through it cycle by cycle, recomputed its budgets, and kept only faults that
it could show with a failing case (R1 to R13). A second review of the
same kind found two more cases (S1 and S2). A reading of the constraints,
flow scripts, run records and layout picture as they stood after the first
sign-off found three more (L1 to L3), in the layout rather than the
architecture; no run was made for that reading, so each finding was shown with
a run either way. The change of release 1.1, a clock gate on each SRAM clock
pin made as an ECO on the 1.0 layout, was reviewed in the same way from the
requirements and its description in the architecture alone, and gave one more
finding (E1). Every fix below is part of the specification, and no
requirement was eased. The state column says whether the test or run that
covers a row has passed. Every covering test and run of R1 to S2 passed in run
011 (the whole sign-off with the project's own measurements), and again in the
closure run 020, which also covers L1 to L3. E1 is covered by the ECO run 022
and the release run 023. The plan of release 1.2, the 1.25 GHz grade, was
reviewed the same way from the requirements, its plan and its locked limits,
and gave four findings (G1 to G4), covered by runs 024 and 029 and the release
run 030. The plan of release 1.3, spare cells in the grade's base layers and a
change of function made on them in metal, was reviewed from the requirements,
the plan, the interface and the update engine's RTL, and gave two findings (H1
and H2), covered by the metal-only change's sign-off (run 034) and the release
run 035. The plan of release 1.4, a 128-context part on register files in an
outline of its own, was reviewed from the requirements, the plan and the
register files' views, and gave two findings (J1 and J2), covered by the
part's first placement (run 036), its sign-off (run 038) and the release run
039. The plan of release 1.5, power and area recovery of the base part, gave
four findings (K1 to K4), covered by the breakdown and trials on 1.1's
databases (run 041), nleq_lp's layouts (runs 042 and 043), its sign-off (run
044) and the release run 045. Two more findings on release 1.4 as it landed
(F3 and F4) concern the README and a surviving mutant. The plan of release
1.6, an ECO-ready nleq_lp and a metal-only change that holds M1 and V1, was
reviewed from the requirements, the plan and sign-off's manual for the frozen
item, and gave five findings (M1 to M5), covered by the trial of the
change's method on release 1.3's layout (runs 046 and 047), nleq_lp_spare's
layout and sign-off (run 048), nleq_lp_metal's change and sign-off (run 049)
and the release run 050. Two more findings on release 1.5 as it landed (F5 and
F6) concern a README figure and nleq_lp's clock tree. Two findings on release
1.6 as it landed (F7 and F8) concern nleq_lp_spare's port registers, 32.4 ps
from the mean against the specification's 30 ps, and the next change's tap
reserve; the plan of release 1.7 that answers them gave five findings (N1 to
N5), covered by the trace (run 052), the rebuilt tree (run 053), the check's
failing run on release 1.6 (run 054), nleq_lp_metal's change again (run 055)
and the release run 056.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With the update index taken from the cycle count, one beat in four at
       3M = 6 reaches only three of the six coefficients. One beat in 2, 3 or
       6 starves some coefficients the same way.
     - high
     - The index k advances modulo 3M on each applied update and is reset
       to 0.
     - bench runs test=partial and test=quarter, RTL assertion that every
       index is written within any 3M applied updates
     - passed, run 011
   * - R2
     - A history read pointer advanced at the update engine reads entry
       i-1 or i-2 for beat i at full load, so the gradient uses another
       beat's regressor.
     - high
     - Each beat carries its history write address to the read stage.
       History 1 is read at that address, or one below it for tap 1.
     - RTL assertion that a beat's read address is the one its W stage
       wrote, bench runs test=workload and test=quarter against the model
     - passed, run 011
   * - R3
     - The kit's 256x64 model ORs each write into the old word and drives
       unknowns while idle. A set saved over an unwritten word restores as
       unknown, and a bit once set can never be cleared.
     - high
     - Own models of both macros with the LEF pins, a plain overwrite, a
       registered read and unwritten words unknown.
     - bench run test=context (A to B to A with two sets saved to one
       context), on RTL and netlists
     - passed, run 011
   * - R4
     - The previous-beat register is not reset, and the first beat after
       reset reads history entry 63. The first tap-1 update writes unknowns,
       or stale data after a mid-traffic reset.
     - high
     - The register is reset to zero. The index k is reset to 0 and advances
       only on adapting beats (R1), so the first adapting beat after reset
       updates coefficient 0 and never reads the older history entry.
     - four-state reset check, bench run test=reset (two runs with different
       data before the reset match after it)
     - passed, run 011
   * - R5
     - A switch after reset to context 200, never saved, restores an
       unwritten word.
     - high
     - One written flag per context, cleared by reset and set by a save. A
       restore of an unwritten context loads the identity set.
     - bench run test=context, with the SRAM models starting unknown
     - passed, run 011
   * - R6
     - Coefficient and configuration registers gated only by their write
       strobes are never clocked by a reset without a beat, so the identity
       set and the defaults are never loaded.
     - high
     - Each gate's enable is the OR of every writer of its bank, reset
       included.
     - four-state reset check on every coefficient and configuration
       register, bench run test=context
     - passed, run 011
   * - R7
     - With each stage's reset delayed by its depth, beats in flight run
       ahead of the reset to the output and update the coefficients after
       the identity load.
     - high
     - The input valid register takes ``rst_n``, and every other reset
       register takes one registered copy of it, placed per region (see S2
       for the output).
     - bench run test=reset (resets of 1 and 20 cycles in mid-traffic)
     - passed, run 011
   * - R8
     - At SS a stage has about 719 ps of LVT logic, and the basis, gradient
       and accumulate stages need 780 to 1,030 ps. Closing them with SLVT
       would take about 38% of cells against the limit of 28%.
     - high
     - Each basis product in two stages, C2 and C3 split, the gradient in
       G1 to G3, and the copies as a stage of their own. The loop is 12 of
       14 cycles.
     - flow runs: first synthesis with SLVT excluded (worst path per stage),
       SLVT share after repair at placement
     - passed, run 011
   * - R9
     - Multiplier operands forced to zero between beats switch the array
       twice per beat, which puts quarter-load power at 42 to 48% of full
       load against 40%.
     - medium
     - Operands are held. The W registers hold the basis, and the 12-bit
       copies load only as a data beat is captured into W.
     - power script at full and quarter load
     - passed, run 011
   * - R10
     - The early read of coefficient k misses a load on the edge of that
       read, and the update writes the old value plus its step.
     - medium
     - A load cancels every pending update of its coefficient, so nothing is
       forwarded into the early read (see S1).
     - bench run test=config (load-to-update offsets -3 to +3, checked by
       readback)
     - passed, run 011
   * - R11
     - An outline sized from the synthesized netlist leaves out the scan
       swap, taps and repair cells, and the routed design ends near 60%
       instead of 54%.
     - medium
     - The outline is sized from the first placement after the scan swap
       and repair, with an allowance for the clock tree and hold buffers.
     - flow runs: utilization after placement and on the routed design
     - passed, run 011
   * - R12
     - A context SRAM turned by 90 degrees runs its M4 supply stripes
       parallel to the M5 straps, and its supply pins stay unconnected.
     - medium
     - Macros are placed in R0 or MY only, pin side toward a channel.
     - flow runs: placement run in CI (no unconnected supply), floorplan
       target check of macro orientation, sign-off grid checks
     - passed, run 011
   * - R13
     - ``m_axis_tuser`` is gated and not reset, so it is unknown after reset
       until the first output word.
     - low
     - ``m_axis_tvalid`` and ``m_axis_tuser`` are reset.
     - four-state reset check
     - passed, run 011
   * - S1
     - A beat due to update coefficient 3 is followed by a freeze and a load
       of coefficient 3. Its update, with a step from an error made with the
       old set, still lands on the loaded value, and with adaptation frozen
       nothing corrects it.
     - high
     - A load cancels every pending update of its coefficient from beats
       ahead of it, the one writing at the load's edge included.
     - bench run test=config (freeze then load, load and update collisions)
     - passed, run 011
   * - S2
     - ``rst_n`` is low at one edge in mid-traffic. The registered copy is
       still high there, so an old beat enters the output register and is
       seen valid at the next edge, when ``rst_n`` is already high.
     - high
     - ``m_axis_tvalid`` and ``m_axis_tuser`` are cleared when ``rst_n`` or
       its registered copy is low.
     - bench run test=reset (one-cycle reset in mid-traffic)
     - passed, run 011
   * - L1
     - The func constraints held ``scan_en`` at 0 and the shift constraints
       at 1 by case analysis, so no sign-off mode timed the ``scan_en`` port,
       its buffer tree, the SE pins of the 4,845 scan flops or the test
       enables of the clock gates. ``scan_en`` falling after the last shift
       edge could reach a nearby SE pin inside its hold window at FF and pass
       sign-off. (The layout of run 014, timed again with ``scan_en`` as data,
       met hold there by 24.5 ps, because the flow left ``scan_en`` free; the
       flow without that had a -43.9 ps miss on a ``scan_en`` to SE path
       after the tree, run 015.)
     - high
     - The shift mode times ``scan_en`` as data against its 445 ps budget,
       with no case analysis, so both values of every scan mux and clock-gate
       enable are timed at 10 ns. The func mode holds it at 0 with no
       environment branch, so the flow and sign-off read the same files; the
       flow repairs the shift mode in a session of its own after the tree and
       again in the ECO.
     - sign-off slack group in both modes (worst ``scan_en`` setup and hold
       paths in runs 015 and 020)
     - passed, run 020
   * - L2
     - The block had no decoupling capacitance: decap cells placed after
       routing had broken M1 spacing, so only fill cells went in. The first
       beat after idle opens the clock gates, and within a few cycles the
       draw rises from 0.93 mW to 27.98 mW (run 011), a step that neither the
       grid's resistance nor the SoC's decap answers inside an 888 ps cycle;
       the static IR figure says nothing about it.
     - medium
     - Decap cells go into the free sites beside the clock gates and the
       registers of the combiner arrays and the update engine after global
       routing and before detailed routing, so that the router works around
       them. The amount and the share of the step it covers are derived in
       the specification (Decoupling capacitance).
     - layout run with the decap total, utilization, overflow, slack and
       router violations before and after (run 016); rule deck in the
       sign-off of run 020
     - passed, run 020
   * - L3
     - The clock tree's upper levels were routed at the default width; only
       the tree builder's own rule (double spacing) protected 43 of its
       nets.
     - low
     - The 54 upper-level nets of the ungated tree route at double width on
       M4 to M7 and at double spacing. Global routing keeps no overflow with
       it; the same rule on all 176 nets that drive the tree left one
       overflowed edge on M4.
     - layout runs with skew, latency, clock pin slew, slack and overflow
       before and after (runs 017 to 019)
     - passed, run 020
   * - E1
     - As first planned, each SRAM clock gate drove its macro clock pin. An
       ICGx1 into the pin's 25 fF gives about 144 ps of delay and a 296 ps
       transition at SS (191 ps at TT, 136 ps at FF), beyond the macro's
       limit of 227 ps, and repair cannot size it, because ICG cells are on
       its don't-use list. The pin would also arrive about 60 ps late at FF.
       At the 4.8 hold buffers per macro and picosecond of lateness seen in
       run 003, that is some 1,400 buffers in the 2.16 um pin channels, and
       utilization beyond 54.5%.
     - high
     - Each pin has a BUFx8 of its own after its gate (tree net, gate,
       BUFx8, pin). The context macros keep their 1.0 pin buffers, and each
       history macro gets a second one, so that ``wclk`` and ``rclk`` each
       have their own. The ECO repeats the nearest-net search of the clock
       repair with the gates in place, to bring each pin's arrival back to
       the registers' mean.
     - ECO run 022 (clock pin transition at SS, each pin's arrival against
       the mean, hold buffers, worst SRAM input hold at FF and read path at
       SS, before and after), sign-off slew and slack on the ECO layout,
       release run 023
     - passed, run 022 (and 023)
   * - G1
     - The plan for the 1.25 GHz grade took the gap as 6.6% of the path and
       put SLVT on about half of a failing path's cells. Of 1.0's worst path
       (830 ps), about 144 ps is clock to output and setup, so the logic must
       fall from 686 to 631 ps, 8%, and with wire delay unchanged about 60%
       of a failing path's cells need SLVT. The carry-save trees of C1 and
       C2 (about 12,000 cells) would take about 7,200 of the 11,000 SLVT
       cells allowed if they failed as a whole.
     - medium
     - The share is planned from a count: 1.1's routed layout is timed at
       800 ps before any layout, the cells in negative-slack cones are
       counted per unit, each unit's cap is set from its count, and the
       count decides whether a stage needs rebalancing (cycle for cycle).
     - run 024 (800 ps timing of 1.1 with the count per unit and the caps),
       the SLVT share per unit of the grade's routed netlist, release run
       030
     - passed, run 024 and run 029
   * - G2
     - The first-stage clock gate enables were budgeted at 255 ps from the
       port, as the input register. A gate's enable is checked at its own
       clock pin, which the tree puts ahead of the register mean by the
       gate's delay (about 78 ps), and the enable setup is about 51 ps, so
       about 126 ps are left (156 ps in 1.0), and SLVT on that path bought
       nothing while the gates stayed LVT.
     - low
     - The budget table gives the gate enables a row of their own (126 ps).
       The first-stage gates may be SLVT, the modelled input driver stays
       1.0's LVT BUFx4, and the grade keeps 1.0's driver and 5 fF load on
       every port.
     - sign-off timing of the grade at SS, worst ``s_axis_tvalid`` path to a
       gate enable (run 029)
     - passed, run 029
   * - G3
     - The grade's limits first held a goal of symbols per ns of at least
       2.5. Two symbols at 0.800 ns give exactly 2.5, so a period stored as
       0.80000001 ns would fail a correct design, and the goal adds nothing
       to the period limit and the throughput goal together.
     - medium
     - The goal was taken out before the limits were locked. The period of at
       most 800 ps and ``bench_symbols_per_cycle`` of at least 2.0 together
       give 2.5 symbols per ns.
     - ``signoff validate`` of the locked limits, the grade's sign-off (run
       029)
     - passed, run 029
   * - G4
     - The limits hold only the die area, so a grade with moved pins would
       still sign off, though the SoC takes it into 1.0's slot. Every cell
       over 1.1's 54.03% raises utilization, and the band of half a point
       leaves about 75 um²; run 003 alone added 364 hold buffers.
     - low
     - The grade's configuration holds ports, pins, pin order and outline to
       1.0's final DEF (frozen) and proves its LEF equal to 1.0's (rebuilt).
       The area room goes to upsizing and hold buffers only, and ordering the
       scan chains by clock leaf wins room back from the scan-path hold
       buffers.
     - sign-off frozen and rebuilt checks of the grade, the project's
       utilization measurement (runs 026 and 029)
     - passed, run 029

   * - H1
     - The plan added one sticky bit, set by a clipping update and cleared
       only by reset. With beams hopping between contexts 3 and 5, a clip in
       context 3's first dwell sets it, and from then on every status readback
       returns 1 whichever context is active. Firmware cannot tell which
       context clipped or whether it still does, and re-arming the bit needs a
       reset, which clears every written flag.
     - high
     - Bit 17 (``clipped``) covers the current dwell and bit 18
       (``clipped_previous``) the dwell that the last accepted switch ended.
       At each accepted switch's R-time edge bit 17 is copied into bit 18 and
       cleared, a dropped switch changes neither, and reset clears both. The
       change takes two spare flops, 12 spare gates and a tap on the
       accepted-switch strobe.
     - directed case ``clip_switch`` (a clip written one cycle before and at
       an accepted switch's R-time edge, dropped switches, eight dwells,
       reset), nleq_metal's sign-off (bench, mutants, gate-level runs,
       equivalence with the patched RTL) and the project's equivalence job
     - passed, run 034
   * - H2
     - No listed case put a clip on a cancelled update. An RTL that set the
       bit from the adapt bit and the overflow without the cancel term would
       pass every listed case and be proved equal, since nleq_metal's
       reference netlist comes from that same RTL, and the wrong function
       would then be wired onto the spares.
     - low
     - Directed cases write a clip one cycle before, at and after the R-time
       edge of a load of the same coefficient (only the one before sets the
       bit) and at a load of another coefficient (sets it), and the
       interface's section on requests that meet has rows for the bits.
     - directed case ``clip_meet``, which fails on RTL copies that set the bit
       without the cancel term or without the load's cancel term, and
       nleq_metal's mutants
     - passed, run 034
   * - J1
     - The plan took a context register file at 4 mW over 281 um² to have
       a history file's density and gave it two M5 straps. Per um² it is 11%
       higher, and per um of the 8.36 um width that the straps cross it draws
       0.48 mW/um against 0.36 for a history file, so two straps would carry
       2 mW each. The block's full-load power also sits on about 14% less
       area, which takes 1.1's 1.35% drop to about 1.6%, and a local peak
       above 1.72% in 1.1 would cross 2%.
     - medium
     - The strap count over each file is set from its power per um of width,
       with at least as much M5 per mW on each rail as the history files
       have in 1.1 (0.28 um/mW): seven or eight 0.216 um straps per rail over
       each context file. The floorplan script puts each file on the strap
       lattice, the floorplan check reads the straps back, and static IR is
       run on the first placement before routing.
     - ``make c128-ir-place`` on the first placement (worst over each file and
       per rail), the floorplan check's strap rules, sign-off's IR check of
       nleq_c128
     - passed, runs 036 and 038
   * - J2
     - The outline estimate added 59 um² of spares (1.3's 40 groups) where
       the plan asked for about 35 groups, and took about 40 um² for the 128
       written flags removed, where 128 scan flops and their select are
       nearer 45 to 60 um².
     - low
     - One count, about 36 groups (about 54 um²), and the outline derived
       from the first placement, which holds the spares and the smaller flag
       array as built.
     - the spare count and area of the first placement (37 groups,
       55.56 um²), the floorplan check's spare rules, the outline derivation
       in the specification and the routed utilization in sign-off
     - passed, runs 036 and 038
   * - K1
     - Recovery down to +10 ps on the flow's timer leaves thousands of
       endpoints near +10 ps. Sign-off's extraction reads about 6% more wire
       delay, resized cells are legalized and routed after the timer's last
       look, and a hold buffer of 23 to 42 ps at SS then takes an endpoint
       under +37 ps past zero. A downsized flop can break a slew limit that
       only hold repair follows.
     - high
     - The stop margin is the flow-to-sign-off gap measured endpoint by
       endpoint on 1.1's worst thousand endpoints plus one hold buffer's
       delay at SS. Slew and load are repaired after recovery, then hold, the
       design is timed on extracted wires, and a downsize that leaves a path
       under the margin is undone.
     - the gap on 1.1's database (largest 11.9 ps, hold buffer 45.3 ps at the
       95th percentile, margin 57 ps), nleq_lp's recovery rounds and its
       sign-off timing, slew and capacitance
     - passed, runs 041 and 044: stop margin 57 ps, every recovery round
       timed on extracted wires, sign-off setup +40.0 ps at SS and hold
       +9.4 ps at FF, no slew or capacitance item open
   * - K2
     - The 93% target needs about 2.0 mW. SDFHx1 to x3 take the same clock
       energy, so the plan's flop lever was wrong, and no lever reached the
       flops' clock share; 1.1 to 1.9 mW would have had to come from
       downsizing and area synthesis of carry-save trees with little slack.
     - medium
     - The flop lever is limited to x4. A finer enable where the breakdown
       shows flops clocked without a change of data is named, as an RTL
       patch proved equal to 1.1's. A trial budgets each lever in mW before
       the first layout.
     - the breakdown of 1.1 and the lever trials, the budget in the
       specification, and nleq_lp's power against 1.1's in one run
     - passed, runs 041, 042 and 044: standard cells 23.133 mW at full load,
       82.3% of 1.1's 28.111 mW in one run, against at most 93%
   * - K3
     - The band of half a point around 54% is narrower than the area swing
       between recipes: the leaf order alone removes 36 to 45 um², area
       synthesis on the control logic about 118 um², so a later recipe would
       leave the band in a fixed outline.
     - medium
     - The recipe is fixed before the outline is sized, a change of recipe
       sizes the outline again and writes a new LEF, and the floorplan check
       holds each attempt to the band.
     - the outline derivation in the specification, the floorplan check's
       band rule on nleq_lp's placement, and the routed utilization
     - passed, runs 042, 043 and 044: outline from the recipe's trial,
       sized again when the recipe changed (die 15,940.1 um²), routed
       utilization 53.68%
   * - K4
     - The plan credited the leaf order with 1.2's drop from 2,369 to 1,748
       hold buffers, which mixes it with 800 ps, SLVT and a new tree, and
       judged nleq_lp by one total, so a shortfall could not be traced to a
       lever.
     - low
     - The leaf order is measured on 1.1's own placement and tree, and every
       attempt's final database gets the same breakdown as 1.1's in the same
       run, with the change in each group.
     - the leaf-order trial on 1.1's database, and the breakdown of each
       layout in its record
     - passed, runs 041 to 044: the leaf order on 1.1's own database takes
       scan-path hold buffers from 730 to 114 at the tree; each trial and
       attempt has its breakdown beside 1.1's
   * - M1
     - Recovery takes paths down to the 57 ps stop margin, and a metal change
       can resize nothing, while a tap adds about 2.2 fF and the clip flag two
       or three spare gate levels after it: 30 to 80 ps that recovery would
       not leave.
     - high
     - Recovery leaves the tapped nets' drivers and the cells on their paths
       at their synthesized and repaired size; the tap cost measured on
       nleq_metal's database is the reserve; each tapped net's and new
       endpoint's slack is given before and after; a setup miss takes another
       choice of spares or taps.
     - nleq_lp_spare's record; nleq_lp_metal's sign-off timing at SS
     - passed, runs 048 and 049: recovery kept 152 cells on the paths of 40
       tapped nets at size; the reserve is release 1.3's tap cost of 2.8 to
       18.9 ps; after the change the worst tap keeps +27.1 ps and the new
       endpoints +78.2 ps or more on the flow's timer
   * - M2
     - Recovery, slew and hold repair legalize after routing and can move a
       spare cell by a site, taking its pin off its landing's VIA12.
     - medium
     - Spare cells are placed fixed; landings and tie wires are written before
       detailed routing; a check of the project's own holds the final DEF to
       one V1 cut per spare pin, a landing of the M2 least area with a free V2
       site, and the tie as a star, and is seen to fail once.
     - the landing check on nleq_lp_spare's final DEF, in make signoff
     - passed, runs 046 to 048: the spares are placed fixed and landed after
       global routing; a last stage lands again a group that a later router
       run moved (group 2); the check (``scripts/landing_check.py``) passes
       on nleq_lp_spare's and nleq_lp_metal's final DEFs and fails on
       nleq_lp's and nleq_spare's
   * - M3
     - Judging the trial by the frozen item alone would pass a cut that left
       an M2 piece under the least area, or a tie chained along one track
       that floats the inputs beyond a cut.
     - medium
     - The trial counts only with the router's rule check and sign-off's
       routing and rule-deck checks passing too; the tie is a star from its
       trunks through one V2 cut and M3 piece per pin; a D pin's old branch is
       cut at its V2 cut; the trial includes the status word's D pins.
     - the trial's record (frozen, rule check, routing and deck checks)
     - passed, run 047: the whole trial passed frozen with M1 and V1 held,
       the router's rule check, sign-off's routing check and the rule deck
   * - M4
     - A trial of one or two nets would not show what the router does at the
       size of the whole change: a detailed route of a changed design can
       reroute nets whole and move their access vias.
     - medium
     - The trial makes release 1.3's whole change with branches written by
       script on free tracks; the router's incremental mode serves only if it
       keeps every unchanged wire.
     - the trial's record; nets_rerouted and the frozen items
     - passed, runs 046 and 047: the router's incremental mode moved access
       vias (33 V1 cuts new and 33 gone on four groups) and was dropped; the
       scripted branches joined every pin of the change with no V1 cut new
       or gone, and nets_rerouted counts only the change's nets
   * - M5
     - No exit was named for a hold or setup miss of the change, or for a
       failed landing check on nleq_lp_spare.
     - medium
     - A hold miss takes a spare BUFx2 or a pair of spare inverters, a setup
       miss another choice of spares or taps; if none closes, or the landing
       check fails, the change is made as an all-layer ECO on nleq_lp_spare
       with the reason in the README.
     - nleq_lp_metal's sign-off hold at FF; the release notes
     - passed, run 049: a setup miss of 64.3 ps and a fault left by one
       freed spare each took another choice of spares; the change closes in
       both modes without a cell change, so no all-layer ECO was made
   * - F3
     - The README held about 33,000 characters, four layout pictures and
       every release's notes, where the specification asks for a short
       README that opens with the design, one small picture and a table of
       targets against results.
     - low
     - Each release's notes and open points move to the release notes
       (``doc/releases.rst``); the README keeps the design, one small
       picture, the targets of the base part and the newest release with
       their runs, how to build and check, the tools pointer and one line per
       release.
     - the README's length and contents
     - passed: the README holds about 9,600 characters and one picture,
       and names each release's commit and run
   * - F4
     - The surviving mutant of a review draw, ``u_basis1.b5_valid`` stuck at
       1, rests on reasoning alone.
     - low
     - The mutant is put to the project's equivalence job from reset; if the
       proof is undecided, the survivor stays listed.
     - ``make mutant-equiv``
     - not proved: the job finds a difference at lane 1's history write data
       in an idle cycle after a reset in mid-traffic (run 040); the survivor
       stays listed
   * - F5
     - The README's 1.5 figure for ``scan_en`` in the shift mode was marked
       as the flow's report in a row that sign-off measures.
     - low
     - The figure is taken from sign-off's timing report, as 1.1's is.
     - the README and the release notes
     - passed, run 048: setup +8.277 ns and hold +39.6 ps at SS from
       sign-off's timing report of the shift mode
   * - F6
     - nleq_lp's clock tree is 34 ps deeper at SS than 1.1's, with 423 tree
       cells against 278, and the cause was not analysed.
     - medium
     - The tree is traced from its own reports; a setting taken over from
       1.0 that causes it is set for nleq_lp_spare from the analysis, with
       insertion delay, port-register skew, tree cells and clock power
       before and after.
     - nleq_lp_spare's record
     - passed, run 048: the tree had no cell list of its own and took the HB
       delay cells and single-load buffers that the part frees for repair;
       with 1.0's buffers named, the mean arrival is 203.2 against 235.1 ps
       and the tree has 311 cells against 423, while the port registers
       spread to 32.4 ps (budget 44.4 ps)
   * - F7
     - nleq_lp_spare's port registers lie 32.4 ps from the mean register
       arrival at SS (nleq_lp_metal 32.3 ps), against the specification's
       30 ps; sign-off's bar is 44.4 ps, no script of the project measured
       the 30 ps, and the README showed the figure without a mark.
     - high
     - Trace the port registers by group, fix the tree from the trace, and
       measure the 30 ps in every part's metrics.
     - runs 052 to 055; every part's metrics in the release run
     - passed, runs 052 and 053: the repair after the tree hung four SRAM
       clock gates on the BUFx3 that fed the gate of 179 update registers,
       four of them scan-chain ends; with a copy of the leaf buffer for each
       gate, 11.1 ps at SS, 8.1 at TT and 8.0 at FF by sign-off; run 056:
       the check passes in all nine parts' metrics, furthest 18.2 ps
       (nleq_spare and nleq_metal)
   * - F8
     - The Q lane's carry tap cost 43 ps in run 049 against the 2.8 to
       18.9 ps taken as M1's reserve; other tapped nets lost more.
     - medium
     - The guide to the next metal change states the reserve from the
       measured losses and the flow-to-sign-off gap, and the part's
       tap-slack report names the nets that keep less.
     - ``make lp-spare-tap-slack``; ``doc/integration.rst``
     - passed, run 055: see N1
   * - N1
     - The reserve was set at the worst tap cost (43 ps) plus the 12 ps gap,
       while run 049 shows larger losses on tapped nets' worst paths.
     - medium
     - The reserve is the worst loss on any tapped net's worst path plus the
       gap measured again on the rebuilt part; the report names every
       tapped net below it, with what a change that taps it must do.
     - nleq_lp_spare's tap-slack report in run 055; the guide
     - passed, run 055: per net, run 049's worst loss is 101.7 ps
       (``old_status18``), more than the 79.0 ps of its grouped table; the
       reserve and the nets below it are in run 055
   * - N2
     - Nothing held the rebuilt tree to the tapped nets' slack.
     - medium
     - Before the change is mapped, compare the tapped nets' worst-path
       slack with 1.6's; a net that loses more than 10 ps is a fault of the
       tree, fixed there first.
     - runs 053, 061; ``make lp-spare-tap-compare``
     - open, run 053: the two carries into bit 15 lose 6.4 and 2.2 ps; six
       other taps lose 20.3 to 71.0 ps, with launch and capture clocks
       within 2.3 ps of 1.6's, to the route stage's repair and recovery in
       their data paths; not fixed. Run 061: release 1.8's part keeps
       release 1.7's layout, and every tap keeps release 1.7's slack
       (``make lp-spare-tap-keep``), so these figures stand
   * - N3
     - A check against the port registers' own mean could pass on 1.6's
       database.
     - medium
     - Each port register is measured against the mean over every register
       of the clock, spare flops included, and the specification says so.
     - run 054; both parts' metrics
     - passed, runs 054 and 056: the check reads 33.7 ps at SS on 1.6's
       database and fails; the specification's clocking section names the
       registers and the mean
   * - N4
     - The check had no mode; in the shift mode every scan flop is a port
       register.
     - low
     - The 30 ps applies in the functional mode at every corner that
       sign-off times; in the shift mode sign-off's bar holds and
       ``scan_en`` keeps positive hold at FF and SS.
     - both parts' sign-off in both modes; their metrics
     - passed, runs 053 to 056: ``scripts/port_skew.py`` judges the
       functional mode at SS, TT and FF and ``scan_en``'s hold in the shift
       mode at SS and FF
   * - N5
     - The room for the tree was held to nleq_lp's, which the power cap
       would break.
     - medium
     - Tree-cell power at most 0.1 mW over 1.6's 0.785 mW, no HB cells in
       the trunk and the mean at most 235.1 ps; a fix at the leaves is
       preferred.
     - nleq_lp_spare's tree table
     - passed, run 053: 0.803 mW, 318 tree cells (7 added), no HB cell on
       any register's tree, mean 201.0 ps at SS; the fix is at the seven
       SRAM gates' leaves

The review also recomputed and found sound the port budgets (285, 463 and
418 ps), the input path to the first-stage clock gates with the gates beside
the pins, the macro area (2,575 um²), the pin counts on each edge, the share of
gated flops and hold into the SRAMs. It noted that the 64x64 macro's Liberty
gives about 6 mW with both ports busy, twice the 3 mW taken for the IR check,
so the grid over those macros is given room.

The review of release 1.1 found these sound. Every gate enable is a registered
signal (the switch pipeline for the context macros, and the beat's valid bit
at the history write and read stages), so every access and every hold of the
read data stays as it was cycle by cycle, through a reset in mid-traffic,
scan shift and the change between the modes. The SRAM read paths keep about
400 ps of slack at SS with the extra gate delay. The frozen table keeps only
what a functional ECO can keep, and the seven gates add a negligible area. At
1.345 pJ on each of two clock edges per access, about 3.03 mW for a pin that
is clocked every cycle, the whole block is expected to draw about 40.9 mW at
full load, 28.6% of that at quarter load and 3.9% at idle, with 0.64 mW of
macro leakage at idle.

The review of the 1.25 GHz grade found these sound: the port budgets at 800 ps
(255, 415 and 375 ps) and the shift entries, which bind by mode; the SRAM read
path (about 240 ps with the 10% derate) and write setup, which keep more than
400 ps; the port-register skew target of 30 ps inside sign-off's 5% of the
period (40 ps); the power ratios at 800 ps (the standard cells about 4.3% at
idle and 29% at quarter load, the whole block about 4.4% and 29%, SRAM idle
0.64 mW); and the IR drop with the macro power scaled to 4.44 and 3.33 mW,
about 12% more current, which 1.0's 1.36% worst rail can take (about 1.52%).

The review of release 1.3 found these sound: the spare area (a group is 1.50
um², 40 groups 60.1 um², 0.38 points of the 15,853.9 um² core); the share of
gated flops with 80 ungated spare flops (about 96.4%); their clock power
(about 0.2 mW at every load); chains of 615 or 616 flops, whose shift an ECO
that rewires only D pins leaves as it is; the set path at 800 ps in two gate
levels after the taps; hold at FF with no new hold buffer; the readback edges
(a clip written at e+7 or earlier is reported, one at e+8 is not); reset; the
cancel terms that ``update_write`` already holds; and the held masks, which
signals on M2 to M7 leave as they are. It left open whether the project's own
equivalence job accepts spare flops that have no partner in the RTL, which
runs 032 and 033 settle.

The review of release 1.4 found these sound: the register files' facts (8.36
by 33.6 um, pins on one M4 side, 218 ps access, 50 ps setup, 1.345 pJ per clock
edge and 128.9 uW of leakage, as the 256x64 SRAM's); the macro area (1,311 um²
in all); the core and die arithmetic; 27.9 um between the north and south
context files at the centre line; 56 west and 61 east pins on about 95 um of
edge; the switch schedule on two ports (the next accepted switch reads at e+9
or later, and a switch back to the context just saved reads it one cycle after
its write); bad switches (``bad_packet`` only, no read, no restart of the
count, and a switch 7 cycles after the last accepted one acts); reset (a write
at the edge where reset acts leaves its context unwritten, so it restores the
identity set); unwritten words behind the 128 written flags; ten gated macro
clock pins, each ahead of a BUFx8 of its own; the macro paths at 888 ps; SRAM
idle power of 0.645 mW; the power ratios; and the patched RTL at 256 contexts
equal to release 1.3's.
