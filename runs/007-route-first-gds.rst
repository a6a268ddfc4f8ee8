First routed design and GDS
===========================

The design of run 006 was routed in detail, filled with filler cells and
merged into a GDS. The layout and timing checks of sign-off passed. Its rule
deck did not, and the router left one violation that sign-off's routing check
does not count: M4 spacing between the backs of context SRAMs 0 and 1, which
stood 20 nm apart. Run 009 mends it.

The first reading of the routed timing by the flow's own report was wrong: the
extraction was made but never handed to the timer, so the report timed the
routed design without wire parasitics (setup +46.1 ps, hold -7.7 ps). The
report now writes the extraction as SPEF and reads it back, and gives
setup +24.6 ps and hold +5.8 ps, close to sign-off's.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: ... setup_slack_ns=0.029393 hold_slack_ns=0.004894
   FAIL  drc          3 of 5 items passed
     fail rule/M7.W.2: 18 of 'Max. horizontal width of M7 : 640nm' at (79.22, 51.66) ...
     fail rule/V6.S.1-2-3: 7664 of 'Min. spacing between V6 : 45nm' at (64.41, 56.56) ...

Both faults lie in the power grid. M8 ran parallel to M6 and was joined to it
by via stacks along their whole overlap, which left M7 bars 154 um long across
the die, where M7 may be 640 nm wide at most across its direction. The V6 bars
of those stacks stood 34 nm apart against a rule of 45 nm, despite the cut
pitch given for them.

The grid now has pairs of M7 straps, 0.544 um wide every 10.8 um, that cross
both M6 and M8, and each layer pair is joined only where straps cross, with
cuts on a 78 nm pitch. Run 008 has the result.

============================== ==========
Figure                         Run 007
============================== ==========
Router violations              1
Setup WNS at SS, sign-off      +29.4 ps
Hold WNS at FF, sign-off       +4.9 ps
Utilization                    54.21%
Rule deck                      fail (2 rules)
============================== ==========

LVS passed. Antennas are not applicable, since the kit has no antenna rules.
