SUMATRA-NLEQ design review
==========================

The architecture was reviewed before any design work by readers who had only
the requirements and the architecture description. They worked concrete cases
through it cycle by cycle, recomputed its budgets, and reported only faults
that they could show with a failing case (R1 to R13). A second review of the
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
and the release run 023.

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
