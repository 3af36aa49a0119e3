Runs
====

One row for each run of the flow that decided something. Timing is at the
slow corner (1.08 V, 125 C) with 5 % OCV and the locked uncertainty, in ns.
Records of the runs follow the table, newest last.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS core
     - TNS
     - Hold
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Note
   * - 01
     - e2c2275
     - synthesis
     - 30,577
     - 
     - 
     - 
     - 
     - 
     - 
     - ``LINK_FIFO_DEPTH`` 2, 3 and 4 compared; 2 chosen
   * - 02
     - e2c2275
     - global placement
     - 41,899 placed (with pads and repair buffers)
     - -0.008
     - -0.016
     - not run
     - 
     - 
     - 699,163
     - trial placement, utilization 53.2 %
   * - 10
     - 84ba41a
     - clock tree
     - 
     - -0.027 (``ro_data``)
     - 
     - 
     - 
     - 
     - 
     - forwarded clock lost its three delay cells in the floorplan stage
   * - 11
     - 84ba41a
     - clock tree and repair
     - 
     - -1.192
     - -3.1
     - -0.113
     - 
     - 
     - 814,054
     - scan ``SCD`` setup out of repair; ``ro_clk`` slow hold -0.13, one delay cell proposed
   * - 12
     - 84ba41a
     - global route
     - 
     - 
     - 
     - 
     - 4,237
     - 
     - 
     - adjustments 0.65, 0.5, 0.15 did not converge; 0.5, 0.35, 0.1 gave none
   * - 13
     - 84ba41a
     - detailed route
     - 
     - -1.463
     - -333.7
     - -0.103
     - 0
     - 0 (router)
     - 814,054
     - first routed chip, extracted; ECO round stopped on RSZ-0074
   * - 14
     - 85cdf25
     - global route (failed)
     - 
     - +0.264 after the tree
     - 0
     - +0.086 fast
     - 3,787
     - 
     - 
     - RTL timing changes; global route overflow not yet read
   * - 15
     - 84ba41a
     - whole sign-off
     - 49,625 placed
     - -2.77 (all modes)
     - 
     - -2.11 (shift)
     - 0
     - 4 density rules
     - 854,561
     - LVS, IR (0.57 %), equivalence, gatesim pass; six checks fail
   * - 16
     - 83dfb96
     - global route (probe)
     - 
     - +0.121 after the tree
     - 0
     - +0.132 (slow)
     - 6
     - 
     - 
     - soft blockages beside the middle banks; test-mode hold stage
   * - 17
     - 6a74949
     - global route and repair
     - 
     - -0.318 at global route
     - -9.1
     - +0.050 (fast)
     - 0
     - 
     - 723,688 (scan stage)
     - ``win_table`` level with ``ro_fifo``, density 0.40, clock gates held through the tree
   * - 18
     - 737c97e
     - whole sign-off
     - 30,577 at synthesis
     - -2.96 (func, mbist)
     - -144
     - -0.33 (shift)
     - 0
     - 1,552 (Metal1 fill off grid)
     - 714,151 at placement
     - first routed chip of the head RTL; ECO round off (DRT-1010)
   * - 19
     - f12cbcf
     - ``make signoff``
     - 48,881 routed
     - -0.99 (func, mbist)
     - -207
     - -0.25 (shift)
     - 0
     - 0
     - 900,474 routed
     - two ECO rounds on extracted loads; tester budgets from the pin
   * - 20
     - b181a01 + SPI delay
     - global route (probe)
     - 
     - -2.367 at global route, before repair
     - -485
     - 
     - 
     - 
     - 
     - SPI test clock delay cells kept; 1 ns slew limit at global route too slow, dropped
   * - 21p
     - 83c07a7
     - global route (probe)
     - 
     - -0.922 at global route, before repair
     - -17.2
     - -0.188 fast, before repair
     - 0
     - 
     - 735,062 placed
     - frozen outline, read-data flops at their banks, 1.0 ns data slew rule
   * - 21
     - 83c07a7, then 592a728
     - sign-off
     - 49,395 routed
     - -0.116
     - -0.26
     - pass
     - 0
     - 1 (M3Fil.h)
     - 915,350 routed
     - macro input buffers, test-mode hold on extracted loads; one setup group open
   * - 22
     - ff0098d, then 12a645e
     - sign-off, release
     - 49,391 routed
     - +0.077
     - 0
     - pass
     - 0
     - 0
     - 915,773 routed
     - delays at clock gates, finer upper-metal fill, spare groups at macro pins and pad entries; SIGNOFF PASS, release 1.0
   * - 23
     - e3d0ae4
     - ECO 1 on run 22, sign-off
     - 49,391 routed (none added)
     - -2.390
     - -15.37
     - +0.029
     - 0
     - 0
     - 915,773 (unchanged)
     - revision 1.1 from 126 spares; setup, slew and 2 antenna nets missed
   * - 24
     - da35a5a
     - ECO 1 on run 22, sign-off
     - 49,391 routed (none added)
     - +0.071
     - 0
     - +0.016
     - 0
     - 0
     - 915,773 (unchanged)
     - revision 1.1 from 142 spares, the stage rewritten on route distances, placement by loads and chains within antenna reach; SIGNOFF PASS, 0 antenna nets
   * - 25
     - e77e040
     - make signoff from empty, both levels, release 1.1
     - 49,404 routed; ECO none added
     - +0.096; ECO +0.093
     - 0
     - +0.024; ECO +0.020
     - 0
     - 0
     - 915,958 routed (ECO unchanged)
     - release 1.0 rebuilt (3 cells flipped at the clock tree) and ECO 1 on it with the same 142 spares and 237 nets; SIGNOFF PASS at both levels, release 1.1 (withdrawn: not on release 1.0's own base layers)
   * - 26
     - 0e234c0
     - make signoff from empty, both levels, release 1.1.1
     - 49,391 routed; ECO none added
     - +0.077; ECO +0.071
     - 0
     - +0.029; ECO +0.016
     - 0
     - 0
     - 915,773 (unchanged)
     - release 1.0 rebuilt byte for byte (the clock tree set to run 22's mirroring; 23 of 23 files equal), ECO 1 on release 1.0's own database gave run 24's database byte for byte; SIGNOFF PASS at both levels, release 1.1.1
   * - 27
     - fc19627, 733d560
     - make final from empty, make signoff, pin repairs, make signoff; release 1.2
     - 40,403 synthesized; 31,472 logic
     - +0.085
     - 0
     - +0.031
     - 0
     - 0
     - 905,260
     - the repaired RTL with ``LINK_MASK`` laid out anew; first sign-off failed on a crossing entry, ``A_DOUT[22]`` capacitance and two clock pins' slew, mended by the pin-repair stage; SIGNOFF PASS (28 checks); ``--release`` not finished

Records
-------

- `Run 01 <01-trial-synthesis.rst>`_: trial synthesis and FIFO depth
- `Run 02 <02-trial-placement.rst>`_: trial placement
- `Run 10 <10-forwarded-clock-delay.rst>`_: forwarded clock without its delay
- `Run 11 <11-clock-tree.rst>`_: clock trees and repair
- `Run 12 <12-global-route.rst>`_: global route congestion
- `Run 13 <13-route.rst>`_: first routed chip
- `Run 14 <14-rtl-timing.rst>`_: RTL changes for routed timing
- `Run 15 <15-first-signoff.rst>`_: first whole sign-off
- `Run 16 <16-pockets.rst>`_: global-route overflow beside the middle banks
- `Run 17 <17-global-route-detours.rst>`_: global-route detours north of the banks
- `Run 18 <18-first-routed-head.rst>`_: the head RTL routed and signed off
- `Run 19 <19-make-signoff.rst>`_: one make signoff, with the ECO on extracted loads
- `Probe 20 <20-spi-test-clock-probe.rst>`_: SPI test clock delay, and a tighter slew limit at global route
- `Probe 21 <21-outline-probe.rst>`_: the frozen outline and the fixes at the causes of run 19's misses
- `Run 21 <21-make-signoff.rst>`_: make signoff on the frozen outline
- `Run 22 <22-make-signoff.rst>`_: make signoff with the closure fixes, release 1.0
- `Run 23 <23-eco1.rst>`_: ECO 1 (revision 1.1) on release 1.0's database
- `Run 24 <24-eco1.rst>`_: ECO 1 again, timing on spares
- `Run 25 <25-release-1.1.rst>`_: make signoff from an empty build folder, release 1.1 (withdrawn)
- `Run 26 <26-release-1.1.1.rst>`_: release 1.1.1, ECO 1 on release 1.0's own database
- `Run 27 <27-release-1.2.rst>`_: the repaired RTL laid out anew, release 1.2
