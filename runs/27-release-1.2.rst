Run 27: release 1.2, the repaired RTL laid out anew
====================================================

Release 1.1.1 showed three defects at its pins and one timing exception that
covered more than its reason (design review, Release 1.2, F1 to F4). The RTL
and the constraints were mended (6bd7039, fc19627, 733d560), and since
``LINK_MASK`` now stands in the RTL, the chip was laid out anew on the frozen
floorplan rather than changed on its metal layers.

How the run was made
--------------------

- ``make final THREADS=8`` in a clean clone of 6bd7039 with ``build/`` a
  link to an empty folder stopped in synthesis: the new query of the
  ``SCD``-arc disable also picked the clock gates, whose ``SCE`` pins are on
  the ``scan_en`` tree but which have no ``SCD`` (``STA-0431``). Fixed in
  3aae8d1, and the run was started again in the same folder.
- That second start reached detailed routing when the new ``spi_reset``
  case showed read data on ``spi_miso`` after a reset that cut a read frame.
  The run was stopped, the chip reset was added to the ``spi_miso`` shift
  flops (fc19627), and ``make final THREADS=8`` ran again in the same folder
  on fc19627. Synthesis changed, so every stage ran: 100 minutes to the
  merged GDS (placement 698 s, routing 1,847 s, the four ECO rounds 3,018 s,
  the GDS 420 s). No stage of the earlier starts was kept.
- ``make signoff THREADS=8`` in the same clone on 491a9bb (no flow input
  changed, every stage kept). Its sign-off failed on three items (below).
- The crossing entry and a new stage of last pin repairs on the routed
  database (733d560) followed. ``make signoff THREADS=8`` then ran in a
  clean clone of 733d560 with a copy of the build folder, where every stage
  up to the last ECO round was kept by content hash and the pin repairs, the
  finish stage and the GDS ran.
- In that pass the timed-netlist MBIST run (``make annotated-bench``) could
  not build the bench in Icarus: the chained cases had brought a default
  pattern in an assignment, a declaration after its use and a string
  ``getc``. The bench was changed (6a2bd79, 184e333; the sign-off bench
  still passes 17 of 17) and ``make annotated-bench`` ran again on the same
  database.

Sign-off misses of the first pass and their repair
--------------------------------------------------

The first ``make signoff`` (on 491a9bb) failed three checks:

.. code-block:: text

   FAIL  crossings    17 of 19 items passed
     fail static/rst_n: core.spi_slave.miso_q*: matches no crossing that an earlier entry has not taken
     fail reset/rst_n: rst_n to core.spi_slave.miso: stage 1 of 2 (core.spi_slave.miso) must feed one flip-flop of its own clock and nothing else, and feeds spi_miso
   FAIL  electrical   33 of 37 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst core.hit_writer.win_table.macro/A_DOUT[22] 67.47 fF (at most 64)
   FAIL  clocks       28 of 32 items passed
     fail slew/func/typ_1p20V_25C: 186.54 ps (at most 150), core.hit_store.bank2.read_pending$_DFF_PN0_/CLK; 2 of 6138 pins over

- Synthesis names the ``spi_miso`` flop after its output (``miso``), not
  after the RTL register (``miso_q``), so the static entry for the flops
  that ``rst_n`` clears missed it and the reset scheme took it. The entry
  now names ``core.spi_slave.miso*``.
- The flow's ECO rounds had reported ``A_DOUT[22]`` over its limit in every
  round (0.07 of 0.06 pF) and left it: repair_design does not buffer a net
  that a macro drives.
- The two ``read_pending`` flops of banks 2 and 3 took their clock over about
  400 um of wire from one repair buffer (254 ps of slew at the slow corner;
  no other clock pin passed 118 ps).

``flow/pin_repairs.tcl`` runs after the last ECO round on its routed
database: a ``sg13g2_buf_4`` beside each macro output over its limit, and a
``sg13g2_buf_8`` among the clock pins of a net that has any over 0.18 ns at
the slow corner. New cells alone move, and only their nets are routed again::

  macro outputs over their capacitance limit: 1 (core.hit_writer.win_table.macro/A_DOUT[22])
  clock nets with pins over 0.18 ns: 1
  clock net net26921: 2 pins, buffer at (993.6, 1867.3)
  pin repairs: 2 cells added, 4 nets rerouted

Setup and hold at the flow's own extraction were unchanged by the stage
(+0.085 ns slow setup, +0.087 ns fast hold in func).

Sign-off
--------

``make signoff`` on 733d560, shortened:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  crossings    19 of 19 items passed, 213 s
   PASS  electrical   37 of 37 items passed, 292 s
   PASS  slack        84 of 84 items passed, 314 s
   PASS  clocks       32 of 32 items passed, 608 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  rtl          6 of 6 items passed, 1395 s
   PASS  lvs          26 of 26 items passed, 3130 s
   PASS  drc          3 of 3 items passed, 6077 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bield: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock reads N/A in the clone; ``signoff run signoff/bield.toml --only
lock`` passes in the project's checkout. The worst paths, from sign-off's
timing reports (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check, corner
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func, mbist
     - setup, slow
     - +0.085
     - ``core.hit_store.bank7.rdata[17]``
     - ``core.readout.release_slot[1]``
   * - func, mbist
     - hold, fast
     - +0.087
     - ``core.hit_writer.store_data[5]``
     - ``core.hit_store.bank3.macro``
   * - shift
     - hold, fast
     - +0.031
     - ``core.link[7].rx.data[2]``
     - ``core.link[7].fifo.write_pointer[0]``
   * - capture
     - hold, fast
     - +0.051
     - ``core.link[6].fifo.read_code[0]``
     - ``core.link[6].fifo.crossing[0].read_to_write.stage1``

Against release 1.0 (run 22) and release 1.1.1 (run 26):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 22)
     - Release 1.1.1 (run 26)
     - Release 1.2 (run 27)
   * - setup, hold (ns)
     - +0.077, +0.029
     - +0.071, +0.016
     - +0.085, +0.031
   * - logic cells, registers
     - 31,633, 6,034 on chains
     - 31,633 and 142 spares used
     - 31,472, 6,043 on chains
   * - standard-cell area (um2)
     - 915,773
     - 915,773
     - 905,260
   * - wire length (m)
     - 
     - 4.97
     - 4.79
   * - workload power, IR drop
     - 87.7 mW, 0.53 %
     - 87.7 mW, 0.54 %
     - 86.4 mW, 0.51 %
   * - spares, farthest cell
     - 588 in 98 groups, 190 um
     - 446 left
     - 564 in 94 groups, 198 um
   * - sustained readout, hits lost
     - 386, 0
     - 386, 0
     - 378, 0

The readout figure fell from 386 to 378 hits per 1000 cycles, and the
workload's dropped triggers rose from 19 to 39 of 944. Benches of the RTL
with each mend alone, run while the repair was written, showed that this
follows the new issue order alone (hits ahead of lookups, so an event's
lookups wait while hits queue at the writer): the FIFO-room and SPI mends
gave 386 and 19. The target is 333.

``LINK_MASK`` and the SPI request flops
---------------------------------------

``make endpoint-slack``, worst of each group (ns). The eight ``LINK_MASK``
flops take their data on ``D`` in func, mbist and capture; their ``SCD`` is
timed in shift alone, where ``scan_en`` is 1, because the ``CLK`` to ``SCD``
arcs are disabled on every scan flop whose ``SCE`` is traced to ``scan_en``:

.. code-block:: text

   slack func slow link_mask_d setup: 8 pins, 6.360 ns
   slack func slow link_mask_d hold: 8 pins, 0.715 ns
   slack func fast link_mask_d hold: 8 pins, 0.261 ns
   slack mbist slow link_mask_d setup: 8 pins, 6.360 ns
   slack mbist fast link_mask_d hold: 8 pins, 0.261 ns
   slack shift slow link_mask_scd setup: 8 pins, 37.233 ns
   slack shift fast link_mask_scd hold: 8 pins, 0.183 ns
   slack capture slow link_mask_d setup: 8 pins, 34.891 ns
   slack capture fast link_mask_d hold: 8 pins, 0.171 ns
   slack func fast spi_request_d hold: 24 pins, 0.091 ns
   slack capture fast spi_request_d hold: 24 pins, 0.091 ns

Own checks
----------

Every own check of ``make signoff`` passed, apart from the first build of
the timed-netlist MBIST bench (see How the run was made): utilization
54.8 %, decap 3.10 %, spares (564 in 94 groups, farthest cell 198 um), the
floorplan rules, scan shift (20 chains, 6,043 flops), four-state reset,
forwarded-clock margins (``ro_data`` setup 1.236 ns, hold 1.226 ns at slow;
1.357 and 2.125 ns at fast), views, the MBIST IR load (59.2 mW, 0.46 %),
scan on the timed netlist at slow and fast (capture 45,912 bits compared,
0 differ), completeness (6,043 of 6,137; the 94 off are spare flops), the
six memory faults on the final netlist and stuck-at (35.7 % for the capture
patterns, 75.9 % for 1,024 random ones). ``make annotated-bench`` on 184e333
passed at slow and fast.

Not done
--------

- Sign-off with the release bars (``signoff run --release``) was started on
  184e333 in the same clone but had not finished its DRC when the session's
  work had to land, so release 1.2 has no ``--release`` verdict.
- ``make signoff`` ran twice on one flow build (the second pass in a copy of
  the build folder after the pin repairs), and the timed-netlist MBIST run a
  third time after the bench changes; none of the stages before the pin
  repairs ran twice.
- The repair cases at ``LINK_FIFO_DEPTH`` 8 do not show defect F2, which
  needs the shallow FIFO.
