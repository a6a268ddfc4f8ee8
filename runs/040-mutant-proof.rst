Equivalence of the surviving basis mutant
=========================================

The review draw of mutants of release 1.4 (``--seed 2``) left
``u_basis1.b5_valid`` stuck at 1 alive (Releases, release 1.4, open points). Lane 1's last basis stage and
combiner 1's coefficient copy then load in every cycle. This run tried to
prove that mutant equal to the unmutated RTL with the project's equivalence
job, sequentially from reset, and did not prove it.

``tools/mutant_equiv.sh`` copies ``rtl/`` into its own build folder and writes
a second basis module, ``nleq_basis_mutant``, in which ``b5_valid`` is a
constant wire instead of a register. Only ``u_basis1`` uses it in the copied
top, so ``u_basis0`` keeps the original, and the ports are unchanged. The
copy is synthesized with ``tools/synth.tcl`` and ``constraints/nleq_func.sdc``
as ``make synth`` does it. The job is ``tools/equiv_job.yaml`` with 4 threads
and a budget of 2,400 s in place of 8 threads and 900 s, and with waves written
for a difference. Everything else is as the project runs it: ``mode: replace``,
two ticks of ``rst_n`` low, ``scan_en`` held at 0, and the unmutated RTL of
``design.json`` as the reference. The SRAM macros are black boxes, and the job
compares their 513 input pins in every cycle beside the 61 output ports. The
runs were made on the working tree at ``663087f`` with the new script beside
it, pinned to four CPUs, in a build folder of their own::

   tools/mutant_equiv.sh --stuck 0
   tools/mutant_equiv.sh --stuck 1

``make mutant-equiv`` runs the second, and fails, since only a proof passes.

Each run takes about two minutes, so you can repeat both from the project's
root. A run with ``--stuck 0`` is the sanity check. That mutant stops lane 1's last
stage and coefficient copy from loading, so lane 1 writes stale words into its
history memory.

Results
-------

=================== ====== ========= ================== ========================================== ===== ========= =========
Mutant              Cells  Registers Verdict            First difference                           Frame Check (s) Total (s)
=================== ====== ========= ================== ========================================== ===== ========= =========
b5_valid stuck at 0 35,602 4,844     not equivalent (1) ``u_history.u_lane1.u_macro.wdata_in[59]`` 20    96        117
b5_valid stuck at 1 35,713 4,844     not equivalent (1) ``u_history.u_lane1.u_macro.wdata_in[56]`` 22    99        119
=================== ====== ========= ================== ========================================== ===== ========= =========

Synthesis took 18 to 19 s of each total. The check's peak memory was 1,198 MB
and 1,148 MB. The netlist of each mutant holds ``u_basis0.b5_valid`` and no
register for ``u_basis1.b5_valid``. The surviving mutant ended with::

   Found difference for PO: u_history.u_lane1.u_macro.wdata_in[56] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (2): _13307_[0]:data, u_basis1.u_gate_b6.u_cell:input
   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at u_history.u_lane1.u_macro.wdata_in[56] in frame 22

Two earlier runs of the script before its last edits, and one run by hand of
the same job with waves, gave the same verdicts at the same points.

Diagnosis
---------

Pin ``wdata_in[56]`` of lane 1's history memory carries bit 6 of
``b6_t5_q``, which ``nleq_window`` passes to the memory whatever the write
enable. In the waves of the reference, ``rst_n`` is low for one cycle while
beats are in flight. At the edge at which the reset copy is low, a beat still
enters B5 (``b4_valid`` was 1), but ``b5_valid`` is cleared, so the RTL drops
that beat and B6 keeps the one before. The mutant loads B6 at the next edge
from B5 anyway. Lane 1's history write data then differs in the idle cycles
until the next beat reaches B6, while the memory's write enable is low.

The reasoning of release 1.4's open points, that the last stage only reloads
the values it already holds, is therefore true except after a reset in mid-traffic, which leaves B5
holding a dropped beat. By that reading, the difference reaches only a memory
pin while it is not written, and the next beat reloads B6 in both designs before
``data_valid_b6`` takes it into the window. That the ports stay equal rests
on the reading of the RTL alone. The job stops at its first difference, so
it neither proved nor refuted any output port for this mutant.

The sanity mutant differs in a cycle in which the memory is written
(``macro_write`` is 1 in frame 20). The job therefore does refute a mutant that
corrupts the history, and a pass of the survivor would have carried weight.

Conclusion
----------

The equivalence job cannot prove the mutant equal to the RTL, because its
claim includes every macro input pin in every cycle and the mutant changes
lane 1's history write data in idle cycles after a reset. The run ended as
not equivalent, not as undecided. The survivor stays listed as it is.

Not run
-------

No job that compares the output ports alone, with the history memories read
as logic instead of boxes, was written or run. No simulation compared the
mutant with the RTL at the ports across resets in mid-traffic. The
unmutated netlist was not run through the same job with 4 threads.
