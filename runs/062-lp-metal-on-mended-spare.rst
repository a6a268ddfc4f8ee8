nleq_lp_metal in metal again, on the mended nleq_lp_spare
=========================================================

With nleq_lp_spare mended on release 1.7's layout (run 061), nleq_lp_metal
goes back to release 1.7's recipe (``mk/lp_metal.mk``): the clip patch and
the slicer's patch on the part's RTL, the clip flags mapped onto the landed
spares of nleq_lp_spare's final database and routed on free tracks, and
sign-off with release 1.7's frozen table against nleq_lp_spare's final DEF
(base layers, clock tree, ports, pins, pin order and outline kept; M1, V1,
V7, M8, V8 and M9 held) and the goals cells_added, cells_removed,
cells_moved and cells_resized at 0.

Before the mend
---------------

The same configuration on release 1.8's first parts (a clone of the newest
tree with the build of release run 060, commit ``82f9229``'s layouts),
``signoff run signoff/nleq_lp_metal.toml --only frozen,goals``::

   FAIL  frozen       8 of 12 items passed
           fail base_layers: 275941 changes
           fail clock_tree: 5470 changes
           fail layer/M1: 50318 changes
           fail layer/V1: 50318 changes
   FAIL  goals        0 of 6 items passed
           fail cells_added: 2415 (at most 0)
           fail cells_removed: 2848 (at most 0)
           fail cells_moved: 41121 (at most 0)
           fail cells_resized: 31828 (at most 0)

(The two goals on bench and die figures could not be judged in a run of
these groups alone.)

The change
----------

``make lp-metal-final`` at commit ``b27a087``: the strict tap search found
the same taps on the mended part as on release 1.7's (``taps.txt`` and the
register map equal the 6066092 clone's), and the change routed as it did
there: three tries of the pins (2, 1 and 0 rule faults) and one of the cut
pins.

Results
-------

``make lp-metal-signoff`` at commit ``b27a087`` failed only on sign-off's
rebuilt check, since ``views/1.8/nleq_lp_metal`` still held run 059's
views. ``make lp-metal-views-update`` wrote them (commit ``10849c4``; the
abstract equals ``views/1.5/nleq.lef`` and ``views/1.7/nleq.lef``, and the
functional SDC equals release 1.7's), and ``signoff run
signoff/nleq_lp_metal.toml -j 8 --record`` then gave SIGNOFF PASS (30
checks), frozen 12 of 12 and every goal met: no cell added, removed, moved
or resized, 42 nets rerouted.

================================ ================== ======================
Figure                           1.7 (run 056)      1.8, on the mended part
================================ ================== ======================
setup at SS                      +38.0 ps           +38.0 ps
hold at FF / SS                  +5.7 ps / -        +5.7 / +19.8 ps
``scan_en`` hold, shift, SS/FF   -                  29.2 / 11.7 ps (own)
port registers SS / TT / FF      -                  11.8 / 8.5 / 8.2 ps (own)
utilization                      53.94%             53.96%
standard cells at full load      -                  23.207 mW, 82.6% of 1.1's
idle / quarter, cells            -                  4.8% / 29.6%
IR drop                          -                  1.15%
================================ ================== ======================

The project's own checks all passed: the routed netlist is equivalent to the
patched RTL (clip flags and mend), only the changed and tapped nets differ
from nleq_lp_spare's wires with no V1 cut new or gone, every landing the
change left stands, the held masks M1, V1, V7, M8, V8 and M9 are unchanged
(M2 to M5 and V2 to V5 changed, as in release 1.7's change) and holding M2
fails as it must, four-state reset, SRAM clock pins, scan shift and every
metric target.

The taps' slack after the change equals release 1.7's change on every net
(``build/lp_metal/taps/lp_metal.txt`` against the 6066092 clone's): the
worst loss is 97.3 ps on ``old_status18``, and the reserve for the next
change stays release 1.6's 101.7 ps (run 061).
