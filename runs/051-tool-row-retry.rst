nleq_metal's tool row tried again
=================================

The 'tool:' row of nleq_metal (frozen layer/M1, in ``tb/pending``) was tried
again on release 1.6's build of commit ``8bd98a0`` (run 050's clean clone and
build folder), with sign-off 1.6d::

   signoff run signoff/nleq_metal.toml -j 8 --out build/signoff/metal-retry-1.6d

The result is run 050's: every item passes but one, which reports the same 28
nets with a VIA12 change::

   OPEN  frozen       10 of 11 items passed, 99 s
           fail layer/M1: 28 changes: _05310_ (VIA12 new at 50.679 57.825),
           _05745_ (VIA12 new at 56.943 57.627), _24979_ (VIA12 new at
           57.969 61.479), _24982_ (VIA12 new at 69.363 61.479), _26049_
           (VIA12 new at 55.701 58.905) and 23 more [open: tool: ...]
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen;
   not applicable: antenna, levels, faults

The row stays as it is. The project's mask comparison (``make metal-masks``,
run 050) still finds M1, V7, M8, V8 and M9 unchanged. Release 1.6's
nleq_lp_metal, whose change adds no V1 cut, passes the same item with M1 and
V1 held (runs 049 and 050).

The hand-off timing views were read again for the trap of a view written with
several corners loaded, in which the fast view takes the slow delays.
``flow/scripts/views.tcl`` reads one corner's Liberty a session and its
constraints carry no driving cell. The first clock-to-output value of
``m_axis_tvalid`` differs by corner in every release's views, as each
corner's own cells give it (ps)::

   views   ss      tt      ff
   1.0     321.59  232.40  180.28
   1.1     321.73  232.50  180.37
   1.2     340.30  245.19  191.00
   1.3     316.32  229.60  180.40
   1.4     346.92  249.04  192.78
   1.5     337.27  242.67  188.05
   1.6     309.31  224.38  175.27
