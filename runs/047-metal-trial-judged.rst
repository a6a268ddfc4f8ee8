Trial judged: the metal-only change holds M1 and V1
====================================================

The trial of run 046, taken to its judgement. Two things changed in the
change script (``flow/trial/change.tcl``, commit ``f905b54``): each status
bit's two gates are now taken near that bit's own register, where release 1.3
took both bits' near bit 17's, and the four tied D pins that found no landing
at the start (the flops of groups 1 and 33) are joined to their ties by
branches as well, since an open tie stopped extraction in the first full run.
The start (``make trial-start``) was built again and its DEF equals run 046's
byte for byte.

Change
------

Status bit 18's gates went to group 11, 6 um east and 3 um north of its
register, in place of group 8. The first round joined 37 pins (33 of the
change and the four unlanded D pins) in three tries, the router's rule check
finding 3, 3 and then no faults; the second round joined both status D pins::

   change_route: routing the pins, try 3
   branch_route: 37 branches, 153920 nm, 183 vias
   CHANGE rule check violations 0
   change_route: routing the cutpins, try 1
   branch_route: 2 branches, 13890 nm, 17 vias
   CHANGE rule check violations 0

The wire comparison against the start, with the two status nets and the two
ties that gained a branch named as moved (``wire_compare.py`` run by hand with
``--moved _24979_ _24982_ spare_1_tie spare_33_tie``; the make target reads
the ties from the change's ``joined_nets.txt`` from a later commit on)::

   wire_compare: nets gained pins 23, lost pins 3, moved 4, same pins 45522
   wire_compare: V1 cuts kept on their nets 129197, kept in place on another net 31, new 0, gone 0
   wire_compare: PASS
   landing_check: PASS (1322 spare pins)     (start and final)

Judgement
---------

Sign-off with the trial's scratch configuration (``signoff/nleq_trial.toml``,
its own output folder, ``--only frozen,routing,antenna,drc``)::

   N/A   antenna      the kit has no antenna rules
   PASS  frozen       12 of 12 items passed, 87 s
   PASS  routing      6 of 6 items passed, 230 s
   PASS  drc          3 of 3 items passed, 355 s
         note: the deck ran on 38 of the die's 187 windows; --seed draws others

The frozen items ``layer/M1`` and ``layer/V1`` pass beside base_layers,
clock_tree, ports, pins, pin_order, outline and V7 to M9, with no cell added,
removed, moved or resized and 30 nets rerouted. The router's rule check, the
routing check and the rule deck find nothing. This is outcome (a) of the
plan: a metal-only change that moves no V1 cut holds M1 and V1 as sign-off
reads them, so nleq_lp_spare and nleq_lp_metal are built with this method.

Setup at SS at the grade's 800 ps after the change, on the trial's own
extraction (``flow/metal/tap_slack.tcl``), is positive at every tap and new
endpoint: the worst is +11.2 ps at the clipped flag's D pin, through sum bit
16 of the Q lane, and bits 17 and 18 have +273.2 and +255.6 ps.

Not done in this trial
----------------------

- Hold, the other corners and the rule deck's other 149 windows were not
  run, and the trial's function was not proved or simulated (it is release
  1.3's proven change on other spares).
- The sign-off run was started by hand, not by ``make trial-signoff``,
  because the make target would have built the start again with later
  changes to the landing script.
- Later commits change how the change picks its spares (near what each gate
  reads and feeds) and keep room around every pin's V2 site while branches
  are routed; the trial was not run again with them.
