Probe 20: SPI test clock delay, and a tighter slew limit at global route
=======================================================================

Two fixes for misses of run 19, judged on run 19's spare-cell database in a
separate build folder (8 threads): the clock tree stage, the capture and
shift hold stages, decap and global route.

- Two ``sg13g2_dlygate4sd3_1`` cells between the ``core_clk`` pad net and
  the test input of the SPI clock mux, so that in shift and capture the SPI
  tree is no longer 1.4 ns earlier than the core tree (run 19: port skew
  1.79 ns, at most 1.2).
- ``set_max_transition 1.0`` in the route stage's own session before its
  repair, for the weak gates that drove long wires at 1.3 to 1.6 ns of slew
  in run 19.

Results (flow's own timer, slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Probe 20
   * - capture hold before repair (WNS / TNS, ns)
     - -1.178 / -18.8
     - -0.300 / -2.7
   * - capture hold cells
     - 145
     - 78
   * - shift hold cells
     - 823
     - 823
   * - global route before repair, setup WNS / TNS (ns)
     - -3.394 / -628.9
     - -2.367 / -485.0

With the SPI tree later, most capture hold misses between the SPI and core
trees are gone, and the global-route setup before repair is 1.0 ns better.
Port skew itself was not measured in this probe.

The repair at global route with the 1 ns slew limit had not finished its
first ``repair_design`` pass after 25 minutes (run 19's took a few minutes)
and the probe was stopped. That change is not kept; the weak gates stay open
in ``signoff/pending``. The SPI delay cells are in ``flow/cts.tcl`` (commit
after b181a01), and no routed run or sign-off has used them yet.
