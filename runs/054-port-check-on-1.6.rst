The port-register check seen to fail on release 1.6 (N3)
========================================================

The metrics' new check (``make metric-ports``: ``flow/scripts/clock_report.tcl``
at each corner, then ``scripts/port_skew.py``) was run at commit ``a1559ce``'s
scripts on release 1.6's nleq_lp_spare database, built on this machine at
commit ``b47fa93`` (final DEF MD5 ``af5c6e5…``, run 050's)::

   make metric-ports METRICS=<scratch> METRICS_LAYOUT=<1.6>/lp_spare/6_final.odb

Its output::

   FAIL: 116 port registers within 33.7 ps of the mean 205.1 ps over 4925 registers at SS
         (functional mode), limit 30 ps; furthest u_update.lane1_ii[16]$_DFF_P_ +33.7
   PASS: 116 port registers within 20.7 ps of the mean 149.7 ps over 4925 registers at TT ...
   PASS: 116 port registers within 13.6 ps of the mean 118.5 ps over 4925 registers at FF ...
   PASS: scan_en holds by 23.4 ps at SS in the shift mode, target above 0
   PASS: scan_en holds by 12.9 ps at FF in the shift mode, target above 0
   FAIL: port registers or scan_en missed at SS

The check takes the mean over every register of the clock (4,925, the 80
spare flops among them), as the port budgets do, so it fails where
sign-off's report reads 32.4 ps. Its extraction reads 1.3 ps more than
sign-off's on this database and 0.4 to 0.7 ps more on the rebuilt part
(run 053), so it errs on the strict side. The check finds the same 116
port registers as sign-off.

This run used release 1.6's database, which the current commit no longer
builds (its tree stage differs), so it is not a make target; the check
runs on every part in ``make signoff``.
