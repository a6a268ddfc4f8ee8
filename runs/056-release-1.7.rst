Release 1.7
===========

A clean clone of commit ``6066092`` in a folder beside the locked copies, with
its build folder a link to a new, empty folder, ran ``make signoff
NUM_CORES=8`` (118 minutes on 8 threads, 22:00 to 23:58 UTC), then ``signoff
run signoff/nleq_lp_metal.toml --release --out build/signoff/lp-metal-release``
(7 minutes) and ``signoff lock``. Every result came from the committed files.
Each configuration's own measurements passed as well: equivalence with its
RTL, the SRAM reports, the four-state run, the scan shift through every chain
and every measured target, the port-register check among them; for nleq_metal
and nleq_lp_metal the mask comparison; for nleq_lp the monitor of its
coefficient copies and its failure on 1.1's RTL and both surviving mutants;
for nleq_lp_spare the landing check and its failure on nleq_lp's DEF.

::

   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nleq-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF OPEN nleq_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_c128: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS nleq_lp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults
   PASS: standard cells at full load 23.204 mW, 82.5% of 28.111 mW, target at most 93%   (nleq_lp_spare)
   landing_check: PASS (1360 spare pins)                                                 (nleq_lp_spare)
   landing_check: FAIL: 1360 faults (1360 spare pins)                                    (on nleq_lp's DEF, as expected)
   PASS: netlist equal to the RTL                  (each part, nleq_lp_metal's against its clip-flag RTL)
   wire_compare: PASS                               (nleq_lp_metal)
   PASS: held masks unchanged (M1 V1 V7 M8 V8 M9); changed: M2 V2 M3 V3 M4 V4 M5 V5
   FAIL: held masks changed: M2                     (M2 held on purpose, as expected)
   PASS: every target measured and met              (each of the nine)

nleq_lp_spare's build log reads ``landing_check: FAIL: 41 faults`` once, on
the ECO database before the landing stage, which then landed group 2 again;
the final DEF passes. The ``SIGNOFF PARTIAL nleq_lp_spare`` line near the end
of the log is ``make lp-spare-gap``'s ``--only slack`` run, which times the
final database for the tap reserve and signs nothing off.

Port registers
--------------

The project's port-register check (``scripts/port_skew.py``, each part's
metrics) in the same run, the furthest of the port registers found from the
functional mode's port constraints against the mean arrival over every
register, at SS, TT and FF (limit 30 ps), and ``scan_en``'s hold in the shift
mode at SS and FF (limit above 0):

============== ====== =================== ==================== ===========
Part           Ports  Mean at SS (ps)     SS / TT / FF (ps)    scan_en SS, FF
============== ====== =================== ==================== ===========
nleq           114    201.1               13.5 / 8.3 / 5.9     20.9, 15.7
nleq-eco       114    201.3               8.7 / 7.5 / 6.9      20.9, 14.8
nleq_fast      117    200.8               13.7 / 10.6 / 8.8    39.8, 13.7
nleq_spare     117    203.2               18.2 / 14.2 / 12.4   34.4, 11.0
nleq_metal     117    203.3               18.2 / 14.3 / 12.4   33.6, 11.7
nleq_c128      118    193.4               11.2 / 8.2 / 6.5     38.6, 16.2
nleq_lp        115    236.4               6.8 / 5.5 / 5.0      42.0, 17.7
nleq_lp_spare  116    203.0               11.8 / 8.5 / 8.2     29.4, 11.6
nleq_lp_metal  116    203.0               11.8 / 8.5 / 8.2     29.2, 11.7
============== ====== =================== ==================== ===========

Sign-off's clocks item reads nleq_lp_spare's port registers at 11.1, 8.1 and
8.0 ps and nleq_lp_metal's at 11.2, 8.1 and 8.0 ps at SS, TT and FF (bar
44.4 ps), 0 of 116 over. nleq_lp_spare's setup at SS is +38.4 ps and hold at
FF +6.1 ps; nleq_lp_metal's +38.0 and +5.7 ps, as in runs 053 and 055.

Tap reserve
-----------

``make lp-spare-gap`` read the flow-to-sign-off gap on nleq_lp_spare's
1,000 worst endpoints (sign-off +38.4 to +114.4 ps) at -4.0 ps at most (no
endpoint read better in the flow), counted as 0, and ``make
lp-spare-tap-slack`` set the reserve at 101.7 ps (release 1.6's loss on
``old_status18``) and named 6 of 35 tapped nets below it, as in run 055.
``make lp-spare-tap-compare`` (N2) is outside ``make signoff`` and was not
run here; it fails on the same database (run 053).

Lock and records
----------------

The lock was judged in every run, since the clone sat beside it, and the
record checks found every recorded figure within 2% of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed      (nleq, nleq_fast, nleq_c128)
   PASS  lock         2 of 2 items passed      (the other six)
   PASS  record       15 of 15 items passed    (each, nleq-eco 16 of 16)
   signoff lock: pass files: 0 of 20 locked files are missing or changed
                 pass pending: 0 pending rows are not on the locked list
                 LOCK PASS

nleq_metal stays open on frozen layer/M1 alone, a fault of the tool, tried
again with the same sign-off 1.6d: the same 28 VIA12 changes, its other ten
frozen items pass, and the project's mask comparison finds M1, V7, M8, V8 and
M9 unchanged.

::

   signoff run signoff/nleq_lp_metal.toml --release
   PASS  rebuilt      7 of 7 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS nleq_lp_metal: 31 passed; not applicable: antenna, levels, faults

The release run leaves open what the design review lists open: N2 and F4,
with the misses that the README lists.

Final databases
---------------

The final DEFs of releases 1.0 to 1.5 equal those of run 050, byte for byte::

   9da599575c8373cd7c42b65a7ef07439  base/6_final.def      (1.0)
   149980347eb14dc01cc9c12cff6f480d  eco/6_final.def       (1.1)
   0993a824eea6857f896514883b559f25  fast/6_final.def      (1.2)
   0c3ad878f1a64c27437df9c5a6144e78  spare/6_final.def     (1.3, nleq_spare)
   fa65448b17fa0ff549a48f7070083e86  metal/6_final.def     (1.3, nleq_metal)
   7da2559fe748e05391d929f9a8ea3961  c128/6_final.def      (1.4, nleq_c128)
   adf3809e0860f7e0c2de5dc0e6421d66  lp/6_final.def        (1.5, nleq_lp)
   f8a430a52b18c4be64c0b01809557183  lp_spare/6_final.def  (1.7, nleq_lp_spare)
   261309ba5b3dbb5bc52d3e4443a9e099  lp_metal/6_final.def  (1.7, nleq_lp_metal)

The working builds of runs 053 and 055 are gone, so their DEFs were not
compared with these. Run 053 wrote nleq_lp_spare's MD5 as ``f8a4305…``,
which is not this DEF's (``f8a430a…``); no full MD5 of either working DEF
was kept. What was compared: nleq_lp_metal's views made here (LEF, routed
netlist, Liberty at SS, TT and FF, and both SDCs) equal ``views/1.7``, which
came from run 055's working build, byte for byte; the routed netlist and the
Liberty models rest on the extracted wires of nleq_lp_spare and the change.
Sign-off's figures of both parts equal runs 053's and 055's to the digits
recorded (setup, hold, port registers, power).

CI
--

CI on the release commit, in a clean clone with an empty home folder, run
beside the release run, passed 23 steps of 23 in 9 minutes (551 s wall,
549 s of steps), among them nleq_lp_spare's flow through placement with its
floorplan and early sign-off checks and nleq_lp_metal's lock, design and
bench on its patched RTL.
