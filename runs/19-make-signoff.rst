Run 19: one make signoff, with the ECO on extracted loads
=========================================================

``make signoff THREADS=8`` on commit f12cbcf (RTL of 85cdf25, unchanged since
the freeze), from an empty build folder: synthesis, every stage to the merged
GDS, the own checks, the hand-off views, the MBIST IR load and the whole
sign-off. The Makefile of that commit ran ``signoff run`` without
``--record``; the target now records (commit a1bac54).

What changed since run 18, each from a finding of run 18 or of the CI:

- CI refused commit f79097f at the lock check: ``signoff/bield.toml`` set
  ``timing.port.against = "mean"`` for the tester budgets, which moves the
  locked budgets. The tester now times from the ``core_clk`` pin like every
  pad, and the held stage adds delay on the tester inputs.
- The ECO's detailed route had stopped on DRT-1010 (non-orthogonal wires).
  Extraction in the same session rewrites the wires it reads; the ECO now
  extracts in a session of its own (``flow/extract.tcl``) and routes from
  the untouched database. On run 18's database one round then routed with
  no violation in 15 minutes.
- The flow's SPEFs for the slow and fast corners scale capacitance by 1.12
  and 0.88, as sign-off's do (its ``*C_UNIT``). Run 18's database read
  -2.09 ns at nominal and -3.60 ns so scaled; sign-off read -2.96 ns.
- One ECO round left -1.28 ns on run 18's database, since the nets it adds
  are timed without parasitics until routed: the stage now runs two rounds.
- ``sg13g2_buf_1`` is no repair buffer any more (it drove 555 fF of routed
  wire at 3.5 ns of slew in run 18).
- Clock wires over 400 um get a buffer after the tree (run 18: one leaf
  buffer drove four read-data flops 600 um apart).
- The fill arrays on shifted grids are snapped to the 5 nm grid (388 squares
  off grid on run 18's layout before, none after).
- Test-mode hold margins of 0.3 ns (capture) and 0.5 ns (shift), tried on
  run 18's tree, took 8,300 hold cells and still left shift at -0.75 ns; both
  stay at 0.1 ns.

Flow
----

Timing from the flow's own sessions, slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Note
   * - placement
     - -0.288 / -10.6 (``core_clk``)
     - 
     - +0.041 in run 18, with ``buf_1`` allowed
   * - clock tree and repair
     - -0.495 / -117.3
     - +0.095 / +0.061
     - 235 long-wire buffers on 137 clock nets
   * - capture, then shift hold
     - 
     - before -1.18 and -1.19; after +0.125 and +0.207
     - 145 and 823 hold cells
   * - global route, before repair
     - -3.394 / -628.9
     - -0.999 / -1.221
     - overflow 0, 6.36 m of wire
   * - global route, after repair and antennas
     - -2.020 / -95.4
     - +0.085 / -0.134
     - repair_design with 20 % in hand; setup repair ends at -0.98
   * - ECO round 1, before (extracted, scaled)
     - -3.600 / -322.6
     - -0.247 / -0.073
     - 578 cells new or resized, 1,280 nets rerouted
   * - ECO round 2, before
     - -1.048 / -230.0
     - +0.093 / +0.057
     - 81 cells new or resized, 199 nets rerouted
   * - ECO, after (extracted, scaled)
     - -0.986 / -206.9
     - +0.092 / +0.056
     - each round routed to 0 violations
   * - sign-off
     - -0.986 / -206.9
     - see below
     - the flow's figure equals sign-off's

The route stage took 48 minutes and the ECO stage 22. The route stage's
report labelled ``routed`` repeats the global-route estimate, since
extraction there feeds no timer; the ECO's first line is the routed figure.

Sign-off
--------

SIGNOFF FAIL, 23 checks pass. The tool's own lines, wrapped and shortened::

  FAIL  antenna      1 of 2 items passed
        fail pending/nets: nothing fails under the pending row bield:antenna:nets: remove the row
  OPEN  electrical   13 of 37 items passed
        fail slew/func/slow_1p08V_125C: 41 pins over; worst
             core.hit_store.bank3.read_gate.gate_cell/SCE 4.22 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 14 pins over; worst place20595/X 664.9 fF (at most 600)
  OPEN  slack        78 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.9859 ns (at least 0),
             core.hit_store.bank2.rdata[5]$_DFF_P_/Q to core.readout.release_slot[1]$_DFFE_PP_/D;
             670 of 7551 endpoints miss, by 206.9 ns in all
        fail hold/shift/slow_1p08V_125C: -0.24747 ns (at least 0), link_data[1] to
             core.trig_match.queue_slot[2].value[3]$_DFF_P_/SCD; 11 of 7549 endpoints miss
        fail hold/capture/fast_1p32V_m40C: -0.006732 ns (at least 0); 1 of 7542 endpoints miss
  FAIL  clocks       24 of 32 items passed
        fail port_skew/shift/slow_1p08V_125C/core_clk: 1.7936 ns (at most 1.2),
             core.spi_slave.out_shift[6]$_DFFE_PP0P_/CLK at 1.316, mean 3.11; 53 of 93 port registers over
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.50143 ns (at most 0.5)
        fail slew/func/typ_1p20V_25C: 277.29 ps (at most 150), spare_61_flop/CLK; 6 of 6128 pins over
  FAIL  rtl          6 of 8 items passed
        fail pending/registers: nothing fails under the pending row bield:rtl:registers: remove the row
  PASS  lvs          26 of 26 items passed, 2144 s
  FAIL  drc          3 of 4 items passed, 4262 s
        fail pending/rule/metal1_filler_Offgrid: nothing fails under the pending row
             bield:drc:rule/metal1_filler_Offgrid: remove the row
  FAIL  record       24 of 29 items passed
        fail setup_slack_ns: -0.9859, recorded as -2.9589 (within 0.2)
  SIGNOFF FAIL bield (not signed off): 23 passed; failed: rtl, antenna, drc, clocks, record;
  open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Antenna, rtl and DRC failed only on run 18's pending rows, which no longer
match a miss; those rows are removed. Record fails because runs/signoff.csv
holds run 18's figures. Power 88.8 mW on the workload, IR drop 0.54 % (VSS)
and 0.44 % (VDD).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18 (737c97e)
     - Run 19 (f12cbcf)
   * - setup, slow
     - -2.96 ns, 221 endpoints, TNS -144
     - -0.99 ns, 670 endpoints, TNS -207
   * - hold
     - -0.33 ns shift, -0.27 ns func
     - -0.25 ns shift, -0.007 ns capture; func passes
   * - slew / capacitance pins over, slow
     - 200 / 153
     - 41 / 14
   * - clock-pin slew at typical
     - 586 ps (62 bank read-data flops)
     - 277 ps (6 spare flops)
   * - port skew
     - pass
     - 1.79 ns shift and capture, 0.501 ns func
   * - antenna
     - 1 net at 203.9
     - clean
   * - RTL against the netlist
     - 89 registers not proved
     - pass
   * - DRC
     - 1,552 Metal1 fill squares off grid
     - clean
   * - LVS
     - 26 of 26
     - 26 of 26
   * - power, IR (workload)
     - 86.8 mW, 0.54 %
     - 88.8 mW, 0.54 %

Diagnosis and what follows:

- Setup, take_window to win_mgr.refs (567 endpoints, to -0.75 ns): the
  paths run through ``nor4_2`` and ``nand4_1`` gates that drive 73 to 118 fF
  of wire at 1.3 to 1.6 ns of slew. That is inside the Liberty limit of
  2.5 ns, so repair_design leaves them, and repair_timing's rebuffering fails
  on them (RSZ-0075). A tighter slew limit in the flow's own repair sessions
  would buffer them.
- Setup, bank read data (to -0.99 ns): ``bank2.rdata[5]`` is clocked at
  5.02 ns, its read gate at 3.16 ns and the readout registers at 2.76 ns.
  The read-data flops of a bank spread over several hundred microns, so the
  gated tree under each read gate is deep, and the long-wire buffers of this
  run made it deeper (4.3 ns in run 18). Keeping each bank's read-data
  flops together near the bank, or balancing the gated trees against the
  core tree, is the next step.
- Port skew in shift and capture (1.79 ns): the SPI registers' clock
  arrives 1.75 ns after the pin on average, the core registers' 3.11 ns. In
  test the SPI tree is shallow behind its mux; delay on the mux's test input
  would bring it level. Run 18, with the tester budgets counted from the
  mean arrival, passed this check.
- Electrical: the worst slews are on the scan_en tree (4.22 ns at the read
  gates' SCE). scan_en is constant under the functional constraints, so the
  ECO's repair_design leaves the tree; it needs a repair in a session with
  scan_en free, as the scan stage does.
- The RTL check passes on this netlist, with the same RTL and the same
  merged MBIST compare registers as run 18; why run 18's netlist failed it
  was not found.
- Antenna passes, and the Metal1 fill is on grid.

Own checks on the final database: utilization 56.7 % (57.1 % with the
spares and fill counted by the floorplan check), decap 3.10 %, 558 spare
cells in 93 groups (1.14 %), farthest cell 174 um from a group, scan shift
through all 20 chains (6,034 flops), four-state reset, forwarded-clock
margins (setup 0.219 ns and hold 1.751 ns slow, 0.868 and 2.393 ns fast).
The floorplan check first failed on every chain ("enters pad_core_clk from
NULL without a lockup latch"): its walk up the clock trees stopped after 20
buffers, fewer than the trees now have. With the limit at 200 it passes, and
its fault case still fails (commit fc2971b).

The MBIST IR load (``make ir-mbist``): 61.2 mW, drop 0.50 % on VSS and
0.42 % on VDD.
