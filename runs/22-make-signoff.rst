Run 22: make signoff with the closure fixes
============================================

``make signoff THREADS=8`` in a clean clone with an empty build folder on
commit ff0098d. The clone was moved to commit 7b3dbbc before the flow reached
its checks. That commit changes only the timed-netlist scripts and their
testbench, which no flow stage and no sign-off check reads. The sign-off
failed on one pending row only (``bield:slack:setup/*``, under which nothing
failed any more), so the sign-off was stopped and the rows of run 21 were
removed (commit 12a645e). ``make signoff`` was then started again in the same
build folder. Every stage from synthesis to the GDS was kept, since the
content of its inputs had not changed (``inputs unchanged, kept`` for all 35
targets), and the own checks, the views, the MBIST IR load, the timed-netlist
runs and the whole sign-off ran on 12a645e. The release bars were judged in
a second sign-off run beside it on the same build (see the release notes).

Changes since run 21
--------------------

- ECO, clock gate enables. Run 21's last miss was setup on enables of the
  free-list FIFO clock gates, which take their clock at the root of their
  own subtree, 0.5 to 0.7 ns ahead of the registers that they gate. Where
  an enable misses the ECO's setup margin, a delay cell
  (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, chosen for the shortfall) now goes
  in front of the gate's CLK pin, as long as the gated registers' own paths
  and the enable's hold keep that delay and 0.1 ns in hand. A trial on run
  21's database (its last ECO round again) took setup from -0.116 to
  +0.178 ns with no new hold, slew or capacitance miss.
- Fill. Metal3 to Metal5 take smaller squares (2.0, 1.4 and 1.0 um) on
  shifted grids in what the 3.8 um grid leaves, 1 um clear of every drawn
  shape as before. On run 21's layout this raised Metal3 in the window over
  banks 4 and 5 from 24.0 to 27.0 %.
- Spares. The spare stage also covers the macros' signal pins and the places
  where the pads' nets enter the core, since hold buffers, antenna diodes and
  the ECO's input buffers are put there after it. Three more groups (98),
  one of them at the west core edge beside bank 1.
- The forwarded-clock margin script wrote its unscaled SPEF over the finish
  stage's ``final_slow.spef`` and ``final_fast.spef``, which the views, the
  timed netlist and the package read. It now writes its own, scaled like
  sign-off's.
- Timed netlist runs: the ``ifnone`` clock-to-Q paths of the kit's models
  are kept (see Own checks).

Flow
----

Timing from the flow's own sessions, slow corner unless stated; the ECO rows
are on extracted loads scaled like sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Note
   * - placement
     - +0.069 / 0 (``core_clk``)
     - 
     - 519 s, the same as run 21
   * - spares
     - 
     - 
     - 98 groups, 588 cells, farthest cell 168 um (run 21: 95 groups)
   * - clock tree and repair
     - +0.233 / 0
     - +0.069 / +0.083
     - 84 s
   * - global route, before and after repair
     - -0.823 / -10.8, then -0.063 / -0.13
     - +0.065 / +0.041 after
     - no overflow
   * - detailed route
     - 
     - 
     - 0 violations, 1,634 s with the global route
   * - functional ECO, round 1 before
     - -0.405 / -3.56
     - -0.091 / +0.014
     - all misses on free-list gate enables; 16 gates delayed, 105 macro
       inputs buffered, 540 cells, 1,207 nets rerouted
   * - functional ECO, round 2 before
     - -0.031 / -0.05
     - +0.036 / +0.061
     - ``take_window`` to ``win_mgr.refs``; 51 cells
   * - functional ECO, after
     - +0.054 / 0
     - +0.068 / +0.062
     - 1,275 s
   * - shift hold round
     - 
     - before -0.293 / -0.049, after +0.108 / +0.090
     - 89 cells, 535 s
   * - capture hold round
     - 
     - before +0.028 / +0.078, after +0.106 / +0.078
     - 13 cells, 443 s
   * - last functional round (0.2 ns in hand)
     - +0.077 / 0
     - +0.149 / +0.078
     - 12 gates delayed, 2 macro inputs buffered, 25 cells, 319 s

Sign-off
--------

The sign-off of ``make signoff`` on 12a645e, shortened::

  PASS  slack        84 of 84 items passed, 201 s
  PASS  electrical   37 of 37 items passed, 198 s
  PASS  clocks       32 of 32 items passed, 338 s
  PASS  lvs          26 of 26 items passed, 2090 s
  PASS  drc          3 of 3 items passed, 4273 s
        note: not counted: 989 markers inside black boxes, where a bond pad meets its I/O cell (...)
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bield: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

In the first pass on 7b3dbbc, stopped before DRC and LVS ended, every
check that had finished passed except for this line::

  FAIL  slack        84 of 85 items passed, 201 s
        fail pending/setup/*: nothing fails under the pending row bield:slack:setup/*: remove the row

Setup is +0.077 ns at the slow corner in ``func`` and ``mbist``, and hold
+0.029 ns at worst (``shift``, fast). DRC with the kit's extra rules took
71 minutes and found nothing. Metal3 in the window of run 21's miss (800 um
centred at 1600, 800) covers 26.9 %, the lowest of any window, measured on
the merged GDS with the macros' own shapes counted.

The release run beside it, on the same build folder and commit::

  signoff run signoff/bield.toml -j 6 --release --out build/signoff-release
  ...
  PASS  slack        84 of 84 items passed, 215 s
  PASS  clocks       32 of 32 items passed, 442 s
  PASS  electrical   37 of 37 items passed, 210 s
  PASS  lvs          26 of 26 items passed, 2080 s
  PASS  drc          3 of 3 items passed, 2166 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: not counted: 989 markers inside black boxes, where a bond pad meets its I/O cell (...)
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS bield: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both runs read the lock as not applicable, since the clone has no locked
files beside it. ``signoff run signoff/bield.toml --only lock`` in the
project's checkout on the same commit passes (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21 (592a728)
     - Run 22 (12a645e)
   * - setup, slow (func, mbist)
     - -0.116 ns, 3 endpoints
     - +0.077 ns
   * - hold, worst mode and corner
     - +0.084 ns (fast)
     - +0.029 ns (shift, fast)
   * - port skew, clock-pin slew
     - 1.17 ns, 109 ps
     - 0.95 ns, 97 ps
   * - DRC
     - M3Fil.h in one window
     - clean
   * - power and IR drop, workload
     - 87.6 mW, 0.54 %
     - 87.7 mW, 0.53 %
   * - MBIST IR load
     - 59.8 mW, 0.49 %
     - 59.8 mW, 0.49 %
   * - spares
     - 570 cells, farthest 262 um
     - 588 cells, farthest 190 um
   * - timed netlist, MBIST
     - fail at slow and fast
     - pass at slow and fast
   * - timed netlist, capture bits different
     - 61 and 59
     - 0 and 0 of 46,000 compared

Mutants: 26 of 30 killed (86.7 %) and 19 of 20 control mutants, with the
same survivors as run 21 (mutants 8, 16, 27 and 28, control 106), which
``make mbist-faults`` and the SBY proofs cover outside sign-off.

The five worst paths of each mode, setup at the slow corner and hold at the
fast corner, from the sign-off's own timing reports (written by
``scripts/worst_paths.py`` from ``build/signoff-release/timing``). The
setup rows of ``capture`` and ``shift`` start at ``rst_n``, whose paths are
recovery checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check, corner
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - capture
     - setup, slow
     - +4.013
     - ``rst_n``
     - ``core.win_mgr.stale[64]$_DFFE_PN0P_``
   * - capture
     - setup, slow
     - +4.013
     - ``rst_n``
     - ``core.win_mgr.stale[68]$_DFFE_PN0P_``
   * - capture
     - setup, slow
     - +4.013
     - ``rst_n``
     - ``core.win_mgr.stale[69]$_DFFE_PN0P_``
   * - capture
     - setup, slow
     - +4.014
     - ``rst_n``
     - ``core.win_mgr.stale[66]$_DFFE_PN0P_``
   * - capture
     - setup, slow
     - +4.017
     - ``rst_n``
     - ``core.win_mgr.epoch[76]$_DFFE_PN0P_``
   * - capture
     - hold, fast
     - +0.078
     - ``core.link[0].rx.data[3]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[3]$_DFF_P_``
   * - capture
     - hold, fast
     - +0.093
     - ``core.link[0].rx.data[5]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[5]$_DFF_P_``
   * - capture
     - hold, fast
     - +0.100
     - ``core.ts_gen.count_gray[10]$_DFF_PN0_``
     - ``core.ts_gen.crossing[10].gray_bit.stage1``
   * - capture
     - hold, fast
     - +0.101
     - ``core.hit_writer.store_data[6]$_DFF_P_``
     - ``core.hit_store.bank0.macro``
   * - capture
     - hold, fast
     - +0.101
     - ``core.link[0].rx.data[0]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[0]$_DFF_P_``
   * - func
     - setup, slow
     - +0.077
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.chain_count[11]$_DFF_PN0_``
   * - func
     - setup, slow
     - +0.144
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.chain_count[13]$_DFF_PN0_``
   * - func
     - setup, slow
     - +0.157
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.fifo_entry[1].gate.gate_cell``
   * - func
     - setup, slow
     - +0.172
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.cell_count[4]$_DFF_PN0_``
   * - func
     - setup, slow
     - +0.202
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.chain_count[9]$_DFF_PN0_``
   * - func
     - hold, fast
     - +0.078
     - ``core.link[0].rx.data[3]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[3]$_DFF_P_``
   * - func
     - hold, fast
     - +0.093
     - ``core.link[0].rx.data[5]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[5]$_DFF_P_``
   * - func
     - hold, fast
     - +0.101
     - ``core.hit_writer.store_data[6]$_DFF_P_``
     - ``core.hit_store.bank0.macro``
   * - func
     - hold, fast
     - +0.101
     - ``core.link[0].rx.data[0]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[0]$_DFF_P_``
   * - func
     - hold, fast
     - +0.101
     - ``core.hit_writer.store_data[54]$_DFF_P_``
     - ``core.hit_store.bank3.macro``
   * - mbist
     - setup, slow
     - +0.077
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.chain_count[11]$_DFF_PN0_``
   * - mbist
     - setup, slow
     - +0.144
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.chain_count[13]$_DFF_PN0_``
   * - mbist
     - setup, slow
     - +0.157
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.fifo_entry[1].gate.gate_cell``
   * - mbist
     - setup, slow
     - +0.172
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.cell_count[4]$_DFF_PN0_``
   * - mbist
     - setup, slow
     - +0.202
     - ``core.hit_store.free_select[1]$_DFF_PN0_``
     - ``core.free_list.chain_count[9]$_DFF_PN0_``
   * - mbist
     - hold, fast
     - +0.078
     - ``core.link[0].rx.data[3]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[3]$_DFF_P_``
   * - mbist
     - hold, fast
     - +0.093
     - ``core.link[0].rx.data[5]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[5]$_DFF_P_``
   * - mbist
     - hold, fast
     - +0.101
     - ``core.hit_writer.store_data[6]$_DFF_P_``
     - ``core.hit_store.bank0.macro``
   * - mbist
     - hold, fast
     - +0.101
     - ``core.link[0].rx.data[0]$_DFF_P_``
     - ``core.link[0].fifo.storage[1].value[0]$_DFF_P_``
   * - mbist
     - hold, fast
     - +0.101
     - ``core.hit_writer.store_data[54]$_DFF_P_``
     - ``core.hit_store.bank3.macro``
   * - shift
     - setup, slow
     - +4.013
     - ``rst_n``
     - ``core.win_mgr.stale[64]$_DFFE_PN0P_``
   * - shift
     - setup, slow
     - +4.013
     - ``rst_n``
     - ``core.win_mgr.stale[68]$_DFFE_PN0P_``
   * - shift
     - setup, slow
     - +4.013
     - ``rst_n``
     - ``core.win_mgr.stale[69]$_DFFE_PN0P_``
   * - shift
     - setup, slow
     - +4.014
     - ``rst_n``
     - ``core.win_mgr.stale[66]$_DFFE_PN0P_``
   * - shift
     - setup, slow
     - +4.017
     - ``rst_n``
     - ``core.win_mgr.epoch[76]$_DFFE_PN0P_``
   * - shift
     - hold, fast
     - +0.029
     - ``core.free_list.fifo_read[0]$_DFFE_PN0P_``
     - ``core.free_list.fifo_entry[13].value[3]$_DFF_P_``
   * - shift
     - hold, fast
     - +0.037
     - ``core.free_list.fifo_entry[9].value[9]$_DFF_P_``
     - ``core.free_list.fifo_entry[13].value[9]$_DFF_P_``
   * - shift
     - hold, fast
     - +0.042
     - ``core.free_list.fifo_entry[9].value[5]$_DFF_P_``
     - ``core.free_list.fifo_entry[13].value[5]$_DFF_P_``
   * - shift
     - hold, fast
     - +0.059
     - ``core.free_list.fifo_entry[15].value[10]$_DFF_P_``
     - ``core.free_list.fifo_entry[13].value[6]$_DFF_P_``
   * - shift
     - hold, fast
     - +0.089
     - ``core.free_list.fifo_entry[8].value[1]$_DFF_P_``
     - ``core.free_list.fifo_entry[11].value[9]$_DFF_P_``

Own checks on the final database
--------------------------------

- Utilization 55.0 % (routed), decap 3.10 %, 588 spare cells in 98 groups
  (1.19 %), every cell within 190 um of a group. Floorplan rules and chains
  pass: 20 chains of 285 to 308 flops, all 6,034 scan flops on them. Scan
  shift (zero delay) and the four-state reset check pass.
- Forwarded-clock margins: setup 1.098 ns and hold 1.191 ns at slow, 1.249
  and 2.174 ns at fast, now on SPEFs scaled like sign-off's (run 21: 1.119
  and 1.215 ns at slow on unscaled ones).
- Timed final netlist, Icarus with SDF at slow and fast: the ``mbist`` run
  passes at both corners. The scan run passes its chain test, and its
  capture patterns compare 46,000 of 48,272 unloaded bits with 0 different
  at each corner. No bit was masked, since every flop of the synthesized
  netlist is on a chain, and 2,272 bits depend on a macro output and are
  not compared. Completeness: 6,034 of 6,132 flops on the chains, the 98 off
  are spare flops.
- Memory faults on the final netlist (``make annotated-faults``): each of
  the six faults was flagged on its macro alone and MBIST passed again after
  each was removed; with fault 3 moved to the readout FIFO the run failed
  on ``MBIST_FAIL`` 0x0200 where 0x0100 was expected.
- Each timed-netlist check failed on its bad input (``make annotated-fault``
  on this database): a wrong expected register value, a flipped capture bit
  and a renamed chain flop.

The cause of run 21's timed-netlist misses was in the simulation, not in
the netlist. Icarus leaves out an ``ifnone`` path on a clock edge, and in
the kit's scan flop that is the clock-to-Q path with ``SCE`` low, so every
flop switched with no delay in functional mode. A synchronizer's second
stage clocked a few picoseconds after its first stage then took the new
value in the same edge. In the register file that turned the
``TRIGGERS_DROPPED`` counter's enable into a 0.36 ns glitch while the clock
was high, so the count stayed 0. Static timing holds those paths by 0.18 ns
or more at fast. The model copies now turn such paths into plain ones, and
a compile that prints an Icarus "sorry" fails.

After the run
-------------

These were run on run 22's build folder with later commits, since their
targets did not exist when the run started. They read the run's files and
change none of them.

- ``make annotated-faults``, ``annotated-faults-fault`` and
  ``annotated-fault`` (commit bc2b8ae), with the results above. The second
  pass of ``make signoff`` ran ``annotated-faults`` itself too, and passed.
- ``make stuck-at``: 35.4 % stuck-at coverage of the capture cycle for the
  8 capture patterns and 76.8 % for 1,024 random patterns, with the
  reference captures of ``annotated-scan`` reproduced in all 48,272 bits
  (scan note, section Stuck-at coverage).

Not checked
-----------

- The memory-fault run on the final netlist is zero-delay (Verilator has no
  SDF), with the kit's models and a 0.1 ns clock-to-Q.
- No deterministic scan patterns were made, so the stuck-at coverage is
  that of random patterns.
