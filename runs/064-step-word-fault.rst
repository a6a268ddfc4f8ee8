The step words' carry fault and the step_words case
===================================================

A one-line fault in ``rtl/nleq_config_pipe.v``, line 384, passed every test
of CI at ``98672a4``::

   old: if (stage == 0) begin : g_first
   new: if (!(stage == 0)) begin : g_first

The line picks the input of each stage of the step words' carry from S3 to
G2 (``g_step``). With the fault, stages 1 to 3 load ``payload_s2[3:0]`` when
a step word leaves S2, instead of the stage before them, while the valid
bits still step one stage per cycle. The G3 copy then loads the last stage
four cycles after each word, and that stage holds the newest step word to
have left S2. Where two step words enter less than four cycles apart, the
second word's step acts on the data beats between them; a single word, or
two words four or more cycles apart, act as in the RTL. Stage 0 is left
with an enable and input outside the carry, and nothing reads it.

Why no test caught it
---------------------

Each case's step words, counted from its stimulus file: config 8, modulation
8, reset 22, and one each in workload, quarter, idle, traffic_idle, partial
and context. No two of them are less than four cycles apart. The bench was
run on a copy of ``rtl/`` with the fault
(``tests/faults/step_copy_first.patch``) in the simulator with
``tools/fault_bench.sh``, once for each locked case. All nine passed with no
mismatch (workload 5,940 cycles, quarter 5,959, idle 2,109, traffic_idle
1,474, partial 3,303, modulation 2,978, config 1,752, context 6,720, reset
5,464).

The new case
------------

``model/gen_step_cases.py`` writes ``tests/cases/step_words.stim`` and
``.expect`` (153 cycles, 106 data beats, 21 configuration words, six
readbacks). The locked cases are unchanged. After a reset and the 32APSK
channel's programming at step 8, 30 beats adapt the set, then four pairs of
step words follow, 12 beats apart, and the case ends with step 8, 20 beats
and a readback of every coefficient. For each pair the generator checks that
every beat between the words updates a coefficient, and runs the model once
more with the first word's step set to the second's, as a carry that took
the second word early would act. The output words must differ:

========== ============= ============= ================= ==============
Pair       Cycles apart  Beats between Words that differ First at cycle
========== ============= ============= ================= ==============
0 then 15  2             1             70                63
15 then 0  3             2             48                78
2 then 11  3             2             43                94
12 then 1  4             3             26                111
========== ============= ============= ================= ==============

The last pair is four cycles apart, where the fault acts as the RTL does; it
checks the carry at the edge of the overlap and catches nothing of this
fault.

design.json runs the case as ``+test=step_words``. nleq_lp_spare's mended
copy writes it again with the mended model (``mk/lp_spare.mk``), and it came
out equal to the committed file. The clip patch replaces the plusargs of
nleq_metal, nleq_c128 and nleq_lp_metal, which hold twelve runs, the most
that sign-off allows; its hunk now takes the new run off too, so those
parts' design files are unchanged (the patched ``design.json`` of
nleq_metal has the same blob, ``099d841``) and their benches do not run the
case. None of the patches touches ``rtl/nleq_config_pipe.v``.

The fault check
---------------

``make faults`` runs, for each ``tests/faults/*.patch``, the case that the
file's ``test:`` line names, on ``design.json`` (must pass) and on a copy
of ``rtl/`` with the fault (must end with ``BENCH FAIL`` and a mismatch at
the ports). It runs in CI after ``ci-signoff``.

- With the fault's file naming ``test: config``, the check failed::

     SUMMARY test=config cycles=1752 compared=1752 ... mismatches=0
     FAIL: the bench's verdict is pass where fail was expected
     faults: FAILED

- With ``test: step_words`` it passed::

     SUMMARY test=step_words cycles=153 compared=153 ... mismatches=0
     PASS: the bench's verdict is pass, as expected
     SUMMARY test=step_words cycles=70 compared=70 ... mismatches=5
     MISMATCH cycle 63 (56.832 ns) expected: expected tvalid=1 tuser=0000 tdata=fbae4feffebc (lane0 -324,-257 lane1 -433,-70), got tvalid=1 tuser=0000 tdata=fb8e50efeebe (lane0 -322,-258 lane1 -432,-72)
     PASS: the bench's verdict is fail, as expected
     faults: each of 1 caught

The first mismatch is at cycle 63, where the model's check puts the first
changed word of the first pair. The bench stops at its fifth mismatch, so
the run shows the first pair alone; the generator's checks show that each of
the other two close pairs changes the outputs on its own. The same bench,
built in Verilator as sign-off builds it, gave the same first mismatch at
cycle 63 on the fault's copy (a build by hand, not kept).

Bench runs of each part
-----------------------

``signoff run ... --only lock,design,bench`` on the commit's tree:

============== ============ =====================================
Part           Bench items  Runs
============== ============ =====================================
nleq           13 of 13     10, with step_words
nleq-eco       13 of 13     10, with step_words
nleq_metal     15 of 15     12, without step_words
nleq_c128      15 of 15     12, without step_words
nleq_lp        13 of 13     10, with step_words
nleq_lp_spare  13 of 13     10, with step_words (mended cases)
nleq_lp_metal  15 of 15     12, without step_words
============== ============ =====================================

The bench runs of nleq took 20 s together, under sign-off's 40 s.

CI and the whole sign-off
-------------------------

CI (``.ci/run`` in a clean clone of ``b58aeaa`` with an empty HOME): 24
passed, 0 failed. ``ci-signoff`` (lock, design, bench, mutants, coverage of
nleq with the new run) passed in 65 s and ``faults`` in 1 s.

``make signoff NUM_CORES=8`` on ``b58aeaa``, on a machine whose build folder
was empty, built every part from its sources and exited 0 (3 h 10 min):

- SIGNOFF PASS for nleq (30 checks), nleq-eco, nleq_fast, nleq_spare,
  nleq_c128, nleq_lp, nleq_lp_metal (31 each) and nleq_lp_spare (30), with
  the record check passing on each part's recorded figures; nleq_metal is
  OPEN on its 'tool:' row alone (frozen layer/M1, the same 28 VIA12
  changes). Every own measurement was met; the masks check's failing run
  with M2 held failed as it must.
- Gate-level runs: 20 of 20 (10 runs on the synthesized and the final
  netlist) in nleq, nleq-eco, nleq_fast, nleq_spare, nleq_lp and
  nleq_lp_spare, so test=step_words passed on each of their netlists; 24 of
  24 in nleq_metal, nleq_c128 and nleq_lp_metal, which do not run it.
- nleq's mutant draw: 30 of 30 and 20 of 20 in control logic caught. Three
  of its five mutants in ``nleq_config_pipe.v`` are reported caught by
  test=step_words; the draw holds no mutant of line 384.
- The final DEFs of nleq, nleq-eco, nleq_fast, nleq_spare, nleq_metal and
  nleq_lp have the MD5s recorded in run 045, and those of nleq_lp_spare
  (``6ba4d123...``) and nleq_lp_metal (``707ff1d2...``) the ones of run 063.
  nleq_c128's final DEF (``150bbf84...``) has no recorded MD5 to compare
  with; sign-off's rebuilt check found its views equal to
  ``views/1.8/nleq_c128``.

An excerpt of nleq's sign-off in that run (the function checks and the
verdict)::

   signoff 1.6d: nleq (block, asap7)
   PASS  design       14 of 14 items passed, 51 s
   PASS  bench        13 of 13 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  gatesim      20 of 20 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nleq: 30 passed; not applicable: frozen, antenna, levels, faults

The layouts equal the released ones, so the committed layout pictures stand.
