Layout and sign-off of nleq_spare
=================================

The grade's patched RTL laid out afresh at 800 ps with the 39 spare groups of
run 031 (``make spare-views``, commit ``f363e8e``), then the whole sign-off
(``signoff run signoff/nleq_spare.toml --record``) and the project's own
measurements (``make spare-signoff``). The layout is the only one tried: it
met every target on its first run, so nothing was changed after it.

::

   [INFO GRT-0096] Final congestion report: ... Total 2201819 453772 20.61% 0 / 0 / 0
   PASS  frozen       4 of 4 items passed, 171 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  clocks       10 of 10 items passed, 308 s
   PASS  ir           2 of 2 items passed, 771 s
   SIGNOFF PASS nleq_spare: 30 passed; not applicable: antenna, levels, faults, record
   PASS: placed netlist equal to the RTL
   PASS: 96.47% of flip-flops behind clock gates, minimum 92%
   PASS: every target measured and met

The project's equivalence job accepted the 78 spare flops as they are. It
proved the placed netlist equal to the patched RTL in 13 s, with the registers
free to pair, and again the routed one in the sign-off; the spare flops take a
tie on D, so with ``scan_en`` low nothing that they hold reaches an output.
It needed no change for nleq_spare.

Against release 1.2
-------------------

Release 1.2's figures come from run 029, the path classes of both from the
flow's extraction at SS (``make fast-classes``, ``make spare-classes``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (run 029)
     - nleq_spare
   * - setup, func, SS (sign-off)
     - +22.0 ps
     - +29.0 ps
   * - hold, func, FF; hold, func, SS (sign-off)
     - +7.5 ps, +21.8 ps
     - +7.7 ps, +23.3 ps
   * - shift mode: ``scan_en`` setup at SS, worst hold (sign-off)
     - +8.796 ns, +7.5 ps
     - +8.791 ns, +7.7 ps
   * - input stream to a first-stage gate enable
     - +55.3 ps
     - +47.6 ps
   * - combiner C1, C2, C3
     - +31.2, +61.6, +34.1 ps
     - +55.3, +66.5, +56.1 ps
   * - basis trees, gradient tree
     - +31.2, +70.5 ps
     - +52.3, +57.3 ps
   * - update (coefficients), update lanes
     - +29.2, +26.4 ps
     - +60.1, +27.5 ps
   * - slicer, output port
     - +24.9, +173.6 ps
     - +21.0, +140.6 ps
   * - SLVT cells (share), most in a unit
     - 3,884 (9.76%), 19.3% in ``u_slicer0``
     - 3,837 (9.52%), 19.9% in ``u_slicer0``
   * - placed cells (taps, decap and fill aside)
     - 39,796
     - 40,313, of them 507 spare
   * - hold buffers
     - 1,748
     - 1,512
   * - utilization
     - 53.87%
     - 54.44%, spares counted
   * - global-route overflow, router and deck violations
     - 0, 0, 0
     - 0, 0, 0
   * - port registers from the mean arrival, SS (limit 30 ps)
     - 14.7 ps
     - 18.6 ps (func), 20.0 ps (shift)
   * - register clock slew at TT (limit 60 ps)
     - 42.9 ps
     - 41.5 ps
   * - SRAM clock pins from the register mean, SS
     - +7.7 to +16.2 ps
     - -12.3 to +19.2 ps
   * - worst SRAM input hold at FF, read path setup at SS
     - +11.6 ps, +467.1 ps
     - +15.5 ps, +488.6 ps
   * - static IR drop, VDD and VSS
     - 1.49%, 1.22%
     - 1.49%, 1.22%
   * - power at TT, full load: cells, SRAMs, block
     - 32.201, 14.095, 46.295 mW
     - 32.613, 14.095, 46.707 mW
   * - quarter load: cells, block
     - 9.029, 13.069 mW
     - 9.405, 13.444 mW
   * - idle after reset (cells), idle from a known state (block)
     - 0.901, 1.595 mW
     - 1.261, 1.956 mW
   * - cells at quarter load and idle; block at quarter load and known idle
     - 28.0%, 2.8%; 28.2%, 3.4%
     - 28.8%, 3.9%; 28.8%, 4.2%
   * - leakage at TT, full load: cells, SRAMs
     - 81.8 uW, 644.5 uW
     - 81.3 uW, 644.5 uW
   * - sign-off's power at the workload
     - 65.67 mW
     - 66.08 mW

The spare flops cost about 0.36 mW of clock power at every load, close to the
review's estimate, and that shows most at idle, where the standard cells'
share rose from 2.8% to 3.9%. The placement differs from 1.2's everywhere, so
the path classes moved both ways: the slicer lost 3.9 ps and the input stream
to a gate enable 7.7 ps, while the combiner and the coefficient update gained.
The SRAM clock pins spread wider than in 1.2, the context macro
``g_ram[1]`` now being clocked 12.3 ps ahead of the mean, and the SRAM input
hold at FF still keeps 15.5 ps.

What was not checked: as for release 1.2, the rule deck runs on sampled
windows, the SRAM views are typical only, power leaves out glitches and the
decap's leakage, and the spare cells' own leakage is counted in the cells'
figure but not reported apart.
