Run 25: make signoff from an empty build folder, release 1.1
============================================================

Withdrawn: release 1.1's ECO was built on this run's rebuild of release 1.0
(final database ``e428718e...``), not on release 1.0's own database (run
22, ``10b02f5c...``), so its base layers are not release 1.0's; release
1.1.1 (run 26) replaces it. The record below is as it was made.

``make signoff THREADS=8`` in a clean clone of commit e77e040, with
``build/`` a link to an empty folder, started at 21:55 UTC and ended with
exit status 0 after 147 minutes. It rebuilt release 1.0 from synthesis to
the merged GDS, ran the own checks, built ECO 1 on the rebuilt database,
ran the ECO's own checks, signed off both levels with ``--record``, and ran
MBIST and scan on both timed netlists beside the sign-offs. Nothing was
kept from an earlier run, and nothing was started twice.

Afterwards, in the same clone and build folder, on commit 6bf2808 (which
adds only the figures that this run's ``--record`` wrote to
``runs/signoff.csv``):

- ``make release-eco1``: the package of the ECO database in
  ``build/release-eco1``;
- ``signoff run signoff/bield_eco1.toml --release -j 8 --out
  build/signoff-release-eco1`` and, beside it, ``signoff run
  signoff/bield.toml --release -j 6 --out build/signoff-release``.

``signoff run --only lock`` of both configurations ran in the project's
checkout on 6bf2808, since a clean clone has no locked files beside it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, level ``bield`` (release 1.0 rebuilt)
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record
   * - ``make signoff``, level ``bield-eco1`` (ECO 1 on the rebuild)
     - SIGNOFF PASS, 29 passed; not applicable: lock, rebuilt, levels,
       faults, record
   * - ``signoff run signoff/bield_eco1.toml --release``
     - SIGNOFF PASS, 30 passed with the release bars; record 29 of 29 figures compared; not applicable: lock, rebuilt, levels, faults
   * - ``signoff run signoff/bield.toml --release``
     - SIGNOFF PASS, 29 passed with the release bars; record 29 of 29; not applicable: lock, frozen, rebuilt, levels, faults
   * - ``signoff run --only lock``, both configurations, in the checkout
     - lock 2 of 2 items passed (``bield``), 1 of 1 (``bield-eco1``)
   * - ``make release-eco1``
     - package written, 316 MB; its GDS digest equals the sign-off's

The ECO level's excerpt:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 135 s
   PASS  electrical   37 of 37 items passed, 195 s
   PASS  slack        84 of 84 items passed, 204 s
   PASS  frozen       11 of 11 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  rtl          6 of 6 items passed, 1036 s
   PASS  lvs          26 of 26 items passed, 1849 s
   PASS  drc          3 of 3 items passed, 3779 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bield-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Release 1.0's level, rebuilt:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 168 s
   PASS  lvs          26 of 26 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 3655 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bield: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The release bars on the ECO database (``signoff run
signoff/bield_eco1.toml --release``, on 6bf2808):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 282 s
   PASS  lvs          26 of 26 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 2008 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bield-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

and on the rebuilt release 1.0 beside it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1941 s
   PASS  lvs          26 of 26 items passed, 2356 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bield: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both reports list the digests that ``make signoff`` judged
(``build/bield/final.odb`` ``e428718e...``; ``build/eco1/final.odb``
``b7225bfa...`` and ``build/eco1/final.gds`` ``83c31c1e...``).
``signoff/pending`` held the project's own row for release 1.1 during
these runs; it names no check of sign-off, so it waived nothing, and it is
removed with this record.

Release 1.0 rebuilt
-------------------

Every stage up to the spare cells gave run 22's file byte for byte
(synthesis, floorplan, macros, grid, placement, scan, spares). The clock
tree stage differs, as in the earlier rebuilds (README, Rebuilds): three
cells of 49,220 stand in another orientation, at the same places
(``clkbuf_1_0_3_core.core_clk_regs`` MX against R180,
``clkbuf_1_1_3_core.core_clk_regs`` MY against R0, ``hold27471`` MY
against R0). The flow's timing after the tree, after global route and after
detailed route is run 22's within a picosecond; the functional ECO is the
first stage whose figures differ by more.

.. list-table:: Flow timing, slow setup WNS / TNS and fast hold WNS (ns)
   :header-rows: 1

   * - Stage
     - Run 22
     - Run 25
   * - clock tree
     - +0.233 / 0; +0.083
     - +0.233 / 0; +0.083
   * - global route, after repair; detailed route
     - -0.063 / -0.131; +0.041
     - -0.063 / -0.131; +0.041
   * - functional ECO, round 1 before
     - -0.405 / -3.56; +0.014
     - -0.357 / -2.56; +0.020
   * - functional ECO, round 2 before
     - -0.031 / -0.046; +0.061
     - -0.511 / -34.5; +0.064
   * - functional ECO, after
     - +0.054 / 0; +0.062
     - -0.034 / -0.034; +0.062
   * - shift ECO, before and after (fast hold)
     - -0.049, then +0.090
     - -0.048, then +0.077
   * - final functional round (0.2 ns in hand)
     - +0.049 before, +0.077 after
     - -0.034 before, +0.096 after

The functional ECO's first round repaired 540 cells in both runs; in this
one its rerouting left 34.5 ns of negative slack, which the second round
took back to one endpoint at -0.034 ns (``core.win_mgr.refs[667]`` from
``core.trig_match.take_window[0]``), and the final functional round, with
its 0.2 ns in hand, to +0.096 ns. Stage times: placement 355 s, routing
1,140 s, functional ECO 868 s, shift 223 s, capture 343 s, final round
262 s, GDS 201 s.

.. list-table:: Release 1.0, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 25
   * - setup slack (func and mbist, slow)
     - +0.077 ns
     - +0.096 ns
   * - hold slack (shift, fast)
     - +0.029 ns
     - +0.024 ns
   * - cell area
     - 915,773 um2
     - 915,958 um2
   * - wire length
     - 4,911,950 um
     - 4,914,223 um
   * - power, static IR drop
     - 87.7 mW, 0.53 %
     - 87.7 mW, 0.54 %
   * - MBIST load, IR drop (own, ``make ir-mbist``)
     - 59.8 mW, 0.49 %
     - 59.8 mW, 0.49 %
   * - DRC, LVS, antenna
     - clean, 26 of 26, clean
     - clean, 26 of 26, clean

Own checks on the rebuilt release, all passed: utilization 55.0 %, decap
3.10 %, spares 588 in 98 groups with the farthest cell at 190 um, the
floorplan rules (20 chains of 285 to 308 flops, 6,034 of 6,034 scan flops
on them), scan shift, the four-state reset, forwarded-clock margins
(``ro_data`` setup 1.074 ns and hold 1.200 ns at slow, 1.233 and 2.177 ns
at fast), the views, MBIST on the timed netlist at slow and fast, scan on
it (capture 0 of 46,000 compared bits differ at each corner), completeness,
the memory faults and stuck-at coverage (35.4 % for the 8 capture patterns,
76.8 % for 1,024 random ones).

Final database: ``build/bield/final.odb`` SHA-256 ``e428718e...``, GDS
``250ec131...``.

ECO 1 on the rebuild
--------------------

The stage started from the rebuilt database and found the same plan, the
same spares and the same nets as in run 24, by query::

    start database build/bield/final.odb sha256 e428718e25e9fb9910d75c3d3a83931d729c429c6ddf5df0f9bbc5a8be35751e

The plan (``build/eco1/plan.tcl``), the list of used spares and the list of
rerouted nets are byte for byte the files of run 24. The stage took 242 s
and its GDS 222 s; no antenna net was left after the first routing.

.. list-table:: Before and after ECO 1, run 25 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.0 rebuilt
     - ECO 1 on it
   * - spares used
     - 0 of 588
     - 142 in 45 groups (8 flops, 42 inv, 33 nand2, 27 nor2, 17 mux2,
       15 buf); 446 left, 53 groups untouched
   * - farthest standard cell from a free spare group
     - 190 um
     - 774 um from an untouched group
   * - nets rerouted
     - 
     - 237 touched by the stage; 273 whose wires differ from release
       1.0's (sign-off's ``nets_rerouted``)
   * - cells added, moved, resized, removed
     - 
     - 0, 0, 0, 0
   * - setup, func and mbist (slow / fast)
     - +0.096 / +1.233 ns
     - +0.093 / +1.233 ns
   * - setup, shift and capture (slow / fast)
     - +4.001 / +7.685 ns
     - +4.002 / +7.685 ns
   * - hold, func and mbist (slow / fast)
     - +0.144 / +0.078 ns
     - +0.141 / +0.078 ns
   * - hold, shift (slow / fast)
     - +0.122 / +0.024 ns
     - +0.120 / +0.020 ns
   * - hold, capture (slow / fast)
     - +0.104 / +0.078 ns
     - +0.102 / +0.078 ns
   * - DRC
     - 0 markers (3,655 s)
     - 0 markers (3,779 s)
   * - LVS
     - 26 of 26
     - 26 of 26
   * - antenna
     - 0 nets
     - 0 nets
   * - frozen against release 1.0
     - 
     - 11 of 11
   * - power, static IR drop
     - 87.7 mW, 0.54 %
     - 87.7 mW, 0.54 %
   * - MBIST load, IR drop (own)
     - 59.8 mW, 0.49 %
     - 59.8 mW, 0.49 %

The ECO's worst hold is the same path as in run 24: ``spare_9_flop/SCD``,
a ``LINK_MASK`` flop's data from ``core.spi_slave.held[0]`` behind the
release's delay cell ``hold27518``, in shift at the fast corner, +0.020 ns
(run 24: +0.016 ns).

Own checks of the ECO, all passed: spares (and their fault case, which
fails as it must), the four-state reset on the revised RTL and on the ECO
netlist (``LINK_MASK`` reads 0 in all 773 samples after ``rst_n``), the
forwarded-clock margins (as release 1.0's rebuild), the views, the IR drop
at the MBIST load, MBIST and scan on the timed ECO netlist at slow and fast
(capture 0 of 46,000 compared bits differ), and completeness (6,034 of
6,132 flops on the chains; off them the eight ``LINK_MASK`` flops and 90
unused spare flops, besides the clock-gate latches and the lockup latch).

Final database: ``build/eco1/final.odb`` SHA-256 ``b7225bfa...``, GDS
``83c31c1e...``. The picture of its rerouted nets is
``doc/images/eco1_nets_run25.png`` (``make eco1-image``).

Package
-------

``make release-eco1`` wrote ``build/release-eco1`` (316 MB). The pad list,
the scan chain list and the LEF are the files of release 1.0's package;
the GDS, netlists, SPEF, Liberty views, SDC and the report are new. Its
``SHA256SUMS`` is in the release notes.
