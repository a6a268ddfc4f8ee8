nleq_lp_spare: the slicer's mend as a change of release 1.7's routed layout
===========================================================================

Release 1.8's first nleq_lp_spare (run 058) was synthesized, placed and
recovered afresh from the mended RTL, which moved the paths through the
tapped nets and the room around the spares: five taps lost 9.9 to 124.8 ps
against release 1.7's part, no net was found for ``kill15_i-``, and the clip
flags of nleq_lp_metal no longer routed in metal (run 059). The mend changes
two bits of one constant of the slicer, so it is now made on release 1.7's
routed layout, in the slicers alone.

Release 1.7's part, built again
-------------------------------

A clean clone of commit ``6066092`` with an empty build folder, ``make
lp-metal-final`` and then ``make lp-metal-tap-slack lp-spare-tap-compare``
at NUM_CORES=8:

- nleq_lp_spare's final DEF has the MD5
  ``f8a430a52b18c4be64c0b01809557183``, the one that run 056 began to quote
  (``f8a430a…``).
- The tap slack of that part, with release 1.7's taps, gives release 1.7's
  figures against release 1.6's part: the carries into bit 15 lose 6.4 ps
  (I lane) and 2.2 ps (Q lane), five other taps lose 20.3 to 71.0 ps, and
  six of 35 tapped nets keep less than the reserve of 101.7 ps, the lowest
  66.9 ps. The report is kept as
  ``flow/metal/reference/tap_slack_1.7_lp_spare.txt`` (generated file).
- The clip-flag change of that build ran three tries of its pin routing and
  one of its cut pins, and ``make lp-metal-masks`` found M2 to M5 and V2 to
  V5 changed and M1, V1, V7, M8, V8 and M9 held.

With sign-off 1.6d, ``signoff run signoff/nleq_lp_spare.toml --only slack``
on that build reads setup +38.4 ps and hold +6.1 ps (FF, at
``u_input_parser.lane0_in[0]``).

The layout up to the landed spares
----------------------------------

At commit ``b27a087`` the part's layout is built from nleq_lp's unmended
RTL and synthesis again (``make lp-spare-design``), and the mended RTL, its
cases and testbench go to ``build/lp_spare/mend`` with its own synthesis
(``make lp-spare-mend-synth``). The layout's synthesis netlist equals the
release 1.7 clone's byte for byte, and the landed database written as DEF
has the same MD5 in both builds
(``8c0835aab6a45b945dd677669c77c8bd``).

First try: rewiring the Booth selects (not kept)
------------------------------------------------

COS[2] = 3956 changes only the two lowest Booth digits of the point
multipliers, and every changed select has a table that another net of the
angle cone already carries. A script moved 213 pins onto those nets, split
58 cells that the I and Q lanes share, gave the moved pins 15 copies of
their drivers, and routed with no violation and no setup loss on the flow's
timer. The equivalence checker found the netlist not equal to the mended RTL, and a
simulation of the point registers against the mended synthesis showed
wrong levels at theta 2 (lane I) and 10 (lane Q). A search that classed each
consumer, then each consumer pin, as serving the low or the high digits by
that simulation stopped at 1,403 and then 22,519 mismatched bits: synthesis
had factored the selects across digits, so no rewiring of the old logic
gives the new table. The script was not kept.

The mend stage
--------------

``scripts/slicer_swap.py`` takes each slicer's S3 stage out of the landed
netlist, where a gate serves that stage alone (756 gates in ``u_slicer0``,
768 in ``u_slicer1``), and puts in the same stage of the mended RTL's
synthesis (775 and 774 gates) on the same registers. The layout step has the
landed layout take on that netlist, keeping every cell and wire that still
serves, then the router wires the changed nets and the rows are filled
again (``build/lp_spare/nleq_mend_figures.txt``)::

   MEND before setup_wns_ps 27.5
   MEND before hold_wns_ps 1.6
   MEND cells added 209
   MEND cells moved 71
   MEND router violations 0
   MEND after setup_wns_ps 24.3
   MEND after hold_wns_ps 5.7
   MEND result changed

Of the 209 cells added, 126 are gates of the new S3 logic under their new
names and 83 cells that the layout step made itself (67 inverters and 16
tie cells); the other new gates took the place of old ones that compute the
same. 86 cells left and none was resized. The landing check on the mended DEF
passed for all 1,360 spare pins, and the equivalence check of the mended
database against the mended RTL passed.

Results
-------

``make lp-spare-signoff`` at commit ``b27a087`` (sign-off with
``--record``):

================================ ======================= ======================
Figure                           1.7 (clone of 6066092)  1.8, mended
================================ ======================= ======================
setup at SS                      +38.4 ps                +38.4 ps
hold at FF / SS                  +6.1 ps / -             +6.1 / +19.4 ps
``scan_en`` hold, shift, SS/FF   23.4 / 12.9 ps (053)    29.4 / 11.6 ps (own)
port registers SS / TT / FF      11.8 / 8.5 / 8.2 (053)  11.8 / 8.5 / 8.2 ps (own)
utilization                      53.94% (053)            53.96%
placed cells                     43,554 (053)            43,677
standard cells at full load      82.6% (053)             82.5% of 1.1's
idle / quarter, cells            4.8% / 29.6% (053)      4.8% / 29.6%
IR drop                          1.15% (053)             1.15%
================================ ======================= ======================

SIGNOFF PASS (29 checks). The landing check passed on the final DEF and
failed on nleq_lp's, as it must; the routed netlist is equivalent to the
part's mended RTL; four-state reset, copy clocking, scan shift (8 chains of
615 and 616) and every metric target passed.

Taps
----

``make lp-spare-tap-keep`` (in the part's sign-off) compares each tap's
worst slack with release 1.7's part: every tap is found, and every one keeps
release 1.7's slack to the tenth of a ps (carries into bit 15 66.9 and
67.9 ps, ``sum16_i-`` 71.1 ps). The same check on release 1.8's first part
(run 058's tap report, commit ``82f9229``) fails::

   FAIL: taps missing on the part: kill15_i-
   FAIL  carry15_q+                 67.9     56.4   -11.5
   FAIL  early15_i-                443.0    403.0   -40.0
   FAIL  early15_q-                435.8    425.9    -9.9
   FAIL  reset_q+                  303.2    178.4  -124.8
   FAIL  reset_q-                  292.0    178.4  -113.6

Against release 1.6's part, ``make lp-spare-tap-compare`` gives release
1.7's figures again, and fails on its 10 ps bar as release 1.7 did (N2):
the carries into bit 15 lose 6.4 and 2.2 ps, ``delta15_q-`` and
``kill15_q-`` 27.2, ``early15_q-`` 26.3, ``sum16_i-`` 71.0 and
``update_write+`` 20.3 ps.

The reserve (``make lp-spare-tap-slack``, run by ``make lp-metal-signoff``
with this release's change, run 062) stays 101.7 ps: the flow reads
sign-off's worst thousand endpoints 4.0 to 21.0 ps worse than sign-off.
Six of 35 tapped nets keep less, the lowest the I-lane carry into bit 15 at
66.9 ps, as in release 1.7.
