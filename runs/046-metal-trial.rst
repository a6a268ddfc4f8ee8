Trial: a metal-only change that holds M1 and V1
===============================================

The first step of release 1.6. On a copy of nleq_spare's routed database
(release 1.3, rebuilt byte for byte: its final DEF equals the earlier
builds'), every free spare pin gets its V1 cut and M2 landing and each tie
becomes a star; release 1.3's whole change is then made on it, and the result
is judged by sign-off's frozen item with M1 and V1 held, together with the
router's rule check and sign-off's routing, antenna and rule-deck checks
(``make trial``, at commit ``16e4ba5``). The trial did not reach its
judgement: its change stopped at one branch, as below, so the outcome is not
decided and the two parts of release 1.6 were not started.

Landings (make trial-start)
---------------------------

``flow/trial/landings.tcl`` gives each tied input and each unconnected output
one VIA12 on its M1 pin and an M2 landing that reaches an M3 track, and each
tied pin a V2 cut and an M3 piece to an M4 trunk of its group (up to three
trunks, joined by an M3 spine); a scan flop's D pin has its own M2 bar and V1
inside the cell, so only its V2 and M3 piece are written. Each piece goes where
the router's rule check finds no fault of its net in the area. The routed
layout leaves little room over the groups, so a piece may push signal nets
that are not clocks aside; the router then wires those again, and where it
moved a tie to make way, that group is landed again.

::

   LANDING pass 1: nets routed again 37
   LANDING pass 1: groups whose landings the router moved 3
   LANDING pass 2: nets routed again 3
   LANDING pass 2: groups whose landings the router moved 2
   LANDING pass 3: nets routed again 0
   LANDING landings 1322, missing 4, M2 length 46 to 172 nm, rule checks 15644
   LANDING rule check violations 0
   landing_check: M2 bars 74, V1 landings 1248, free outputs 390, tied 932
   landing_check: PASS (1322 spare pins)

Of the 1,326 free spare pins, 1,322 got their landing (1,248 with a V1 cut
and M2 landing, 74 scan-flop D pins on their own M2 bars), 46 to 172 nm of M2
each. Four did not: the D pins of the two flops of groups 1 and 33, whose
groups were landed a second and third time after the router had moved their
ties while it wired the 37 nets pushed aside (and then 3 more); no place was
free for them at the last pass. Those four flops are not used by the change.
The router's rule check finds nothing on the start, and the project's landing
check (``scripts/landing_check.py``) passes it; it fails on nleq_spare's own
layout, which has no landings, with 3,342 faults (``make
trial-landings-bad``).

Method 1, rejected: the router's incremental mode
-------------------------------------------------

A first change on four landed groups (1, 8, 9 and 10, the ones that the
change uses) let the router add the branches in an incremental session: each
freed input's landing joined its tapped net's wire, the pins joined their nets
in the session, and every other net was marked dont_touch. The router kept the
wires of most tapped nets and added a branch to each, but it threw away every
landing that was not yet joined to its net and the one-pin nets of the spare
outputs, and wired those pins anew through access vias of its own choosing,
and it rerouted one tapped net (``net3147``) whole. Against its start, 33 V1
cuts were new and 33 gone, and sign-off's frozen item (a scratch run, only
``frozen``) failed layer/M1 and layer/V1 with 27 changed nets each. With the
landings written as FIXED wires it did worse: 51 new and 51 gone, and a net
that took no new pin (``_24740_``) lost an access via too. That is the
behaviour that design review M4 foresaw, so the router's incremental mode does
not serve, and the change writes its own branches.

The same scratch run also showed how the frozen item reads a VIA12 that keeps
its place while its net changes: of the 27 nets that it reported, every one
had a V1 cut that was new or gone, and none of the nine whose only change was
a landing that moved from the tie to a tapped net was among them. A landing
that keeps its place may therefore change net.

Method 2: branches written on free tracks (make trial-change)
-------------------------------------------------------------

``flow/trial/change.tcl`` maps the change as release 1.3 did (same gates, free
spares by type and then distance, each tap the nearest copy of its net), on
spares whose every pin is landed. It moves each pin without a router: a freed
input's V2 cut and M3 piece to the trunk go and its landing joins the tapped
net's wire; a spare output keeps its one-pin net, which the new logic reads;
the status word's D pins lose the V2 cut by which their old nets reached them.
``scripts/branch_route.py`` then routes each branch from the pin's V2 site to
its net's existing wire on M2 to M5 on the tracks, keeping the layers'
spacing, end, corner, cut and least-area rules to every shape of other nets,
the grid and the cells, and ``flow/trial/apply_branches.tcl`` writes them in
and runs the router's rule check. Where the check finds a fault, its area is
kept out of and the branches are routed again (``scripts/change_route.sh``).
The D pins are joined in a second round, after their old nets have been
trimmed of what led only to them.

The change took the same spares as release 1.3 (groups 10, 1, 9 and 8). Its
first round joined all 33 pins other than the two status D pins, in three
tries (3, 3 and then no faults from the router's rule check; 160.4 um of
branch and 215 vias in all):

::

   change_route: routing the pins, try 3
   branch_route: 33 branches, 160442 nm, 215 vias
   CHANGE rule check violations 0
   wire_compare: nets gained pins 23, lost pins 4, moved 2, same pins 45523
   wire_compare: V1 cuts kept on their nets 129197, kept in place on another net 31, new 0, gone 0
   wire_compare: PASS
   landing_check: PASS (1322 spare pins)

After that round no V1 cut is new or gone, no net that took no pin changed,
each tapped net keeps every wire it had, and 31 landings kept their place on
their new nets. The second round joined the D pin of status bit 17 (4.1 um, 6
vias) but found no branch for bit 18: its flop stands about 14 um west and
5.4 um north of the spare gate that drives it (group 8, beside bit 17's
register, where release 1.3 put it), and the search gave up after 1.5 million
steps. In an earlier try of the same round, the branch found (23.7 um, 39
vias) ended in a corner-spacing fault beside the landing of the gate's other
input, and the router's rule check then kept that area out.

Judgement
---------

Not reached for the whole change. A trial of the same method on four landed
groups (the change's own groups, in a scratch folder, with the landing and
branch scripts a few fixes earlier) routed every branch, bit 18 included, with
no fault from the router's rule check, and a scratch sign-off run
(``--only frozen,routing``, its own output folder) gave::

   PASS  frozen       12 of 12 items passed, 81 s
   PASS  routing      6 of 6 items passed, 190 s

with layer/M1 and layer/V1 held, no cell added, removed, moved or resized,
and the wire comparison ``V1 ... new 0, gone 0``. The rule deck and antenna
checks did not run on it. That points to outcome (a) of the plan: a change
that moves no V1 cut passes the frozen items for M1 and V1 as sign-off reads
them, while a landing that keeps its place may change net. It is not the
trial that the plan asks for, and it is recorded here as such.

Own checks seen to fail
-----------------------

- ``scripts/landing_check.py`` fails on nleq_spare's layout, which has no
  landings (3,342 faults), and failed on an earlier start whose rerouted nets
  had run M3 over three free output sites (since fixed: the sites are held
  while the router runs).
- ``scripts/wire_compare.py`` failed on a scratch change in which the router
  had rerouted a net that lost a pin (its new wires lay outside its old ones),
  and fails on a missing file.
- ``scripts/branch_route.py`` fails the run when a request finds no branch, as
  it did for bit 18.

Not done in this trial
----------------------

- The trial judges layers and wiring only. Its function was not proved or
  simulated: its netlist is release 1.3's change on other spares, which run
  034 proved and simulated on nleq_metal.
- Timing: not measured; the branches are long (160 um for 33 pins, against
  the router's shorter paths in release 1.3), and bit 18's would be about
  24 um.
- Next: give bit 18's D pin a spare nearer its flop (another choice of
  spares, as design review M5 allows), then run the whole trial to its
  sign-off run with the rule deck.
- The landings were made on a routed layout, where they had to push nets
  aside; nleq_lp_spare makes them before detailed routing.
- The trials of method 1 ran in a scratch folder on four groups and are not
  rebuilt by make; their figures are the ones quoted above.
