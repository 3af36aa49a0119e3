Run 21: make signoff on the frozen outline
==========================================

``make signoff THREADS=8`` in a clean clone with an empty build folder, first
on commit 83c07a7 (the changes of probe 21). That pass reached the
functional ECO, whose result and a trial on run 19's database led to three
ECO changes (commits 971ec09 and 592a728). The pass was stopped in the
capture ECO stage and ``make signoff`` was started again on commit 592a728
in the same build folder. Synthesis to detailed route were kept, since
their inputs were unchanged; every ECO stage, the finish stage, the GDS, the
own checks, the views and the whole sign-off ran on 592a728. The bench,
coverage and mutants read commit 88fc5ca's testbench (``held_windows``),
which no flow stage reads.

Changes since run 19
--------------------

- The outline fixed at RTL freeze: core 2431 um, die 3111 um.
- Read-data flops held beside their banks' ``A_DOUT`` pins during global
  placement, and a 1.0 ns data slew rule in the placement and tree repairs
  (probe 21).
- Rows removed and a hard blockage in the back gaps between the bank pairs.
- Spare flops far from a leaf driver get a leaf buffer of their own (29 of
  95, the farthest 530 um away).
- ``scan_en`` and ``test_mode`` freed for one repair in the shift session
  (54 buffers on 56 nets).
- ECO, from the first pass: the functional rounds left 10 bank ``A_DIN`` and
  ``A_ADDR`` pins over the SRAM's slew limit and setup at -0.103 ns. Every
  macro input over 0.4 ns now gets a buffer beside its pin, the ECO repairs
  data nets to 0.8 ns, and a last functional round with 0.2 ns of setup in
  hand follows one round of hold repair each in shift and capture on
  extracted loads. The spare flops' own leaf nets bore the name of their
  buffer, which the SPEF reader took for pins (STA-1652), so such nets are
  renamed in the ECO.

Flow
----

Timing from the flow's own sessions, slow corner unless stated; the ECO
rows are on extracted loads scaled like sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Note
   * - placement
     - +0.069 / 0 (``core_clk``)
     - 
     - 497 s, utilization 52.4 %
   * - clock tree and repair
     - +0.233 / 0
     - +0.069 / +0.083
     - 72 s (run 19: 233 s)
   * - capture, then shift hold (placement loads)
     - 
     - after +0.114 and +0.123
     - 89 and 550 hold cells (run 19: 145 and 823)
   * - global route, before repair
     - -1.107 / -18.1
     - -0.135 / -0.227
     - overflow 0, 5.93 m of wire (run 19: -3.394, 6.36 m)
   * - global route, after repair and antennas
     - -0.010 / -0.01
     - +0.058 / +0.024
     - run 19: -2.020
   * - detailed route
     - 
     - 
     - 0 violations, antennas clean after one repair, 1,480 s (run 19: 2,868 s)
   * - functional ECO, round 1 before
     - -0.200 / -0.85
     - -0.165 / +0.004
     - 110 macro inputs buffered, 143 slew buffers; 533 cells, 1,163 nets rerouted
   * - functional ECO, after 2 rounds
     - -0.155 / -0.47
     - +0.075 / +0.072
     - 1,266 s
   * - shift hold round
     - 
     - before -0.221 / -0.027, after +0.107 / +0.085
     - 24 hold cells
   * - capture hold round
     - 
     - before +0.039 / +0.076, after +0.119 / +0.084
     - 24 hold cells at 0.1 ns in hand
   * - last functional round
     - -0.116 / -0.26
     - +0.154 / +0.084
     - 3 macro inputs buffered, 17 cells

Detailed routing took 25 minutes against run 19's 48, with less wire to
route and no overflow at global route.

Sign-off
--------

SIGNOFF FAIL bield (not signed off): 24 passed; failed: drc, slack, clocks,
electrical, record. The tool's own lines for the checks that did not pass,
shortened::

  FAIL  slack        82 of 85 items passed
        fail pending/hold/*: nothing fails under the pending row bield:slack:hold/*: remove the row
        fail setup/func/slow_1p08V_125C: -0.11551 ns (at least 0),
             core.hit_store.bank5.rdata[39]$_DFF_P_/Q to
             core.free_list.fifo_entry[15].gate.gate_cell/GATE;
             3 of 7550 endpoints miss, by 0.2608 ns in all
        fail setup/mbist/slow_1p08V_125C: the same
  FAIL  electrical   37 of 38 items passed
        fail pending/*: nothing fails under the pending row bield:electrical:*: remove the row
  FAIL  clocks       32 of 34 items passed
        fail pending/slew/*: nothing fails under the pending row bield:clocks:slew/*: remove the row
        fail pending/port_skew/*: nothing fails under the pending row bield:clocks:port_skew/*: remove the row
  FAIL  drc          3 of 4 items passed, 4539 s
        fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio
             for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 800.00) in bield_top
  PASS  goals        4 of 4 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row bield:record:*: remove the row
        note: 27 figures were written to runs/signoff.csv, not compared

Electrical, clocks and hold failed only on run 19's pending rows, which no
longer match a miss: those rows are removed. Hold passes in every mode at
both corners, slew, capacitance and fanout pass at every corner with the
macro input buffers, clock-pin slew passes with the spare flops' own
leaves, and port skew passes in every mode with the SPI test clock delay
of probe 20. LVS passes 26 of 26, goals pass (die area 9,678,321 um2), and record wrote
its figures to ``runs/signoff.csv``. Power 87.6 mW on the workload, IR drop
0.54 %; port skew 1.17 ns at worst (test modes), clock-pin slew 109 ps.

DRC fails on one Metal3 fill-density window at (1600, 800), which lies
mostly over banks 4 and 5; sign-off reads the macros as black boxes, and
the fill around them falls short of 25 %. Run 19 passed this rule with the
macros 15 um further west. More Metal3 fill beside those banks is the next
step.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19 (f12cbcf)
     - Run 21 (592a728)
   * - setup, slow
     - -0.99 ns, 670 endpoints, TNS -207
     - -0.116 ns, 3 endpoints, TNS -0.26
   * - hold
     - -0.25 ns shift, -0.007 ns capture
     - pass
   * - slew / capacitance pins over, slow
     - 41 / 14, and 9 bank ``A_DIN`` slews at typical
     - none
   * - clock-pin slew at typical
     - 277 ps (6 spare flops)
     - pass
   * - port skew
     - 1.79 ns shift and capture, 0.501 ns func
     - pass
   * - MBIST IR load
     - 61.2 mW, 0.50 %
     - 59.8 mW, 0.49 %
   * - die
     - 3,080 um
     - 3,111 um

The remaining setup miss: the three endpoints are enables of free-list FIFO
clock gates. The path leaves a bank's read-data flop at 3.47 ns of clock
latency, runs through the bank select and the decoder, and is checked at the
gate's clock pin at 1.94 ns, so 1.5 ns of the period goes to the clock tree.
Each ECO round reports RSZ-0075 on the decoder net ``_37731_`` (a
``nand2_2`` driving 90 fF) and on a read-data net, and repaired to
+0.108 ns (first pass) and +0.233 ns (last round, 0.2 ns in hand) on its
estimates, which came out at -0.103 and -0.116 ns once routed. A delay at
those gates' clock pins, or an earlier read-data clock, is the next step.

Own checks on the final database
--------------------------------

- Utilization 55.0 % (routed), decap 3.10 %, 570 spare cells in 95 groups
  (1.15 %). The spare check fails: ``ANTENNA_488``, a diode that the route
  stage's antenna repair put at the west core edge beside bank 1, lies
  262 um from the nearest group (at most 200).
- Floorplan rules and chains pass: 20 chains of 285 to 308 flops, all 6,034
  scan flops on them. Scan shift (zero delay) passes, and so does the
  four-state reset check.
- Forwarded-clock margins: setup 1.119 ns and hold 1.215 ns at slow, 1.242
  and 2.161 ns at fast.
- Timed final netlist: the ``mbist`` run fails at slow and fast with
  ``TRIGGERS_DROPPED`` at 0 where 3 to 4 are expected (the same netlist
  passes at zero delay in sign-off's gatesim). The scan run passes its chain
  test at both corners, and 61 (slow) and 59 (fast) of 47,008 capture bits
  differ, all in second stages of synchronizers. Completeness: 6,034 of
  6,129 flops on the chains, the 95 off are spare flops.
