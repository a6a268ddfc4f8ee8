First layout of the 1.25 GHz grade
==================================

First attempt, not kept (commit ``4599ef0``'s scripts before their fixes).
Synthesis at 800 ps, with LVT alone, gave 36,099 cells and 7,711 um² against
35,465 and 7,650 at 888 ps. After global placement the design missed by
9.3 ps on estimated wires with ideal clocks. Threshold swaps within the caps
of run 024 took it to +17.6 ps, and the flow's LVT setup repair then ran on.

::

   VT round 1: 2951 cells under 20.0 ps, worst -9.3 ps, 1181 swapped, 0 at their unit's cap
   [INFO RSZ-0051] Resized 4797 instances: 2491 up, 0 up match, 2306 down, 0 VT
   [INFO RSZ-0032] Inserted 1804 hold buffers.          (after the tree)
   [INFO RSZ-0032] Inserted 661 hold buffers.           (global route)
   [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 022)
     - This run
   * - setup at SS, hold at FF (stage report, routed)
     - +33.0 ps, +6.1 ps (sign-off, 888 ps)
     - +26.3 ps, +8.0 ps (800 ps)
   * - SLVT cells after the tree
     - 0
     - 1,548
   * - hold buffers
     - 2,369
     - 2,520
   * - utilization
     - 54.03%
     - 54.74%, over the band
   * - global-route overflow
     - 0 (run 022, afresh)
     - 27 edges
   * - router violations
     - 0
     - 0

Timing closed at 800 ps on the first layout, but the area did not fit. The
placement repair aims beyond its margin for the wires to come, and upsized
2,491 cells (+0.8% of area) on a design that already met. The hold buffers
grew by 151 over 1.1's: those before the SRAM inputs by about 400, because
the gates and their buffers clock the macros up to 16 ps after the register
mean, while those on scan paths fell a little.

The first swap script also counted the slack of clock pins, which mixes in
the clock path and reads hundreds of ps short; it swapped 2,752 cells, many
of them flops, before that was seen in its log. Clock pins are now passed
over, and this run is the one after that fix.

What it decided: the placement repair runs only where swaps leave a miss, and
the scan chains are ordered by clock leaf after the tree, the way named in
the design review (G4) to win room back from the scan-path hold buffers
(run 026).
