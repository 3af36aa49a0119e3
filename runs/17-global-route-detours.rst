Run 17: global-route detours north of the banks
===============================================

With the pockets of run 16 blocked, global routing ended with a handful of
overflows, but timing on its parasitics fell apart::

  grt_first timing (ns)
  corner  setup_wns  setup_tns   hold_wns   hold_tns
  slow      -39.878 -22456.076     -9.023  -5862.699

The worst path carried 0.79 pF on a net with one load, whose two cells stand
593 um apart: the router had taken it round some 4 mm. Total wire length had
grown from 5.24 m in run 13 to 7.35 m (50 congestion iterations) and 6.48 m
(10 iterations, with 964 overflows left). Binned by place, the
overflows of the 10-iteration run lay along the band between the top of the
bank array and ``win_table`` (y 2200 to 2400 um, 83 um high) and in the
mouths of the upper pin channels at the spine. The table blocks every upright
track over its 703 um, so the logic north of the array reached the spine only
through that band, and the negotiation pushed the overflowing nets out of it
on long detours. The soft blockage over the band north of the table, tried
first, removed the logic there but not the narrow band.

Fixes
-----

- ``win_table`` moved up to 60 um below the core edge, level with
  ``ro_fifo``, which widens the band to about 275 um.
- Global placement density 0.40 instead of 0.55. At 0.55 the spine packed
  while the south band stayed empty. A trial at 0.40 on the old floorplan
  gave -1.75 ns and -113 ns TNS at global route against -2.25 ns and -726 ns.
- The route stage gives up before detailed routing when global-route setup
  is below -5 ns.

The tree builder also needed two changes in this run:

- It had cloned ``link_clk_mux`` in run 16, and the clone took ``core_clk``
  from a leaf of the core tree, so part of the link tree still started late
  in test. After the band blockage it crashed in its gate cloning (signal 11
  in ``findLongEdges``). The clock gates and both muxes are now fixed while
  the trees are built, which the builder's cloning skips. Each gate is first
  moved to the centre of its registers, as the cloning would have placed it.
  Held without that move, the tree stage ended at -0.525 ns. With it, +0.073.
- Capture hold before repair improved from -1.28 ns on 393 endpoints to
  -0.68 ns (TNS -8.9 ns), with the link tree wholly behind the pad mux.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 floorplan
     - Run 17 floorplan
   * - Setup after the tree and repair (slow)
     - +0.121 ns
     - +0.248 ns
   * - Global-route overflow (30 iterations)
     - 2
     - 0
   * - Wire length after global route
     - 6.50 m
     - 6.69 m
   * - Setup at global route, before repair
     - -39.9 ns
     - -2.93 ns
   * - Setup at global route, after repair
     - not reached
     - -0.318 ns (28 endpoints, clock-gate enables of ``free_list``)

The routed result follows in the run table.
