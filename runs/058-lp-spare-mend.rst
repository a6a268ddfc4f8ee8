nleq_lp_spare laid out with the slicer's mend
=============================================

nleq_lp_spare now reads its own patched copy of the RTL (SRAM clock gating,
copy enable and the slicer's mend, ``make lp-spare-rtl``), so its synthesis,
floorplan and placement were made again with release 1.7's recipe and tree
repair. The recovery and the ECO stage judge hold over both corners (commit
``1254b1a``).

Landing fault
-------------

The first run stopped before detailed routing::

   missing 11 spare_11_oai22_0/B2 input
   LANDING landings 1359, missing 1, M2 length 46 to 154 nm, rule checks 6808
   Error: detail_route.tcl, 4 landings: incomplete

Every one of the pin's 24 places broke a rule with the tie's own M2 (corner
spacing and end-of-line spacing at x = 57.623 um) or with VDD on M3. The
pins of group 11 are landed with the fewest places first, and the
neighbours' landings had taken the room. A scratch session on the global
route database, landing group 11 alone, showed the fault, and then, with
the pin landed first, all 34 pins of the group with no rule fault. The
landing script (``flow/trial/landings.tcl``) now lands a group once more
with its missing pins first (commit ``511403f``); in the full run only group
11 needed it, and all 1,360 pins landed.

Results
-------

``make lp-spare-signoff`` at commit ``ba99f25`` (sign-off again with
``--record`` once the figures had moved: the record check failed on wire
length, 228,870 against run 048's 245,483 um).

================================ ================== ==================
Figure                           1.7 (run 053)      1.8
================================ ================== ==================
setup at SS                      +38.4 ps           +43.3 ps
hold at FF / SS                  +6.1 ps            +8.0 / +24.0 ps
``scan_en`` hold, shift, SS/FF   23.4 / 12.9 ps     16.2 / 9.4 ps (own)
port registers SS / TT / FF      11.8 / 8.5 / 8.2   5.9 / 5.0 / 5.0 ps (own)
utilization                      53.94%             54.11%
placed cells                     43,554             44,009
standard cells at full load      82.6%              80.8% of 1.1's
idle / quarter, cells            4.8% / 29.6%       4.7% / 29.5%
IR drop                          1.15%              1.15%
================================ ================== ==================

SIGNOFF PASS (29 checks). The landing check passed on the final DEF (1,360
pins) and failed on nleq_lp's, as it must; the routed netlist is equivalent
to the part's RTL; four-state reset, copy clocking, scan shift (8 chains of
615 and 616) and every metric target passed. The flow's recovery resized
1,313 cells and added none; the ECO stage repaired 1,598 slew and 5
capacitance misses of the shift mode with 27 buffers.

Taps and the next change's reserve
----------------------------------

``make lp-spare-tap-slack`` (now in the part's sign-off target, with the taps
found by the strict search on the final netlist): the flow reads sign-off's
worst thousand endpoints 1.2 to 20.4 ps worse than sign-off, so the reserve
stays release 1.6's worst loss, 101.7 ps. Three of 40 tapped nets keep less:
the Q-lane carry into bit 15 (``_27278_`` and ``_27277_``, 56.4 ps) and the
I-lane carry (``_27146_``, 81.6 ps).

``make lp-spare-tap-compare`` fails, as in release 1.7 (N2), against release
1.6's part::

   FAIL: taps missing on the part: kill15_i-
   FAIL  carry15_q+                 70.1     56.4   -13.7
   FAIL  early15_i-                431.6    403.0   -28.6
   FAIL  early15_q-                462.1    425.9   -36.2
   FAIL  reset_q+                  312.7    178.4  -134.3
   FAIL  reset_q-                  295.0    178.4  -116.6
   ok    carry15_i+                 73.3     81.6    +8.3
   ok    sum16_q-                   82.7    138.4   +55.7
