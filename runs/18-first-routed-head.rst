Run 18: the head RTL routed and signed off
==========================================

The RTL of commit 85cdf25 was taken through the flow of commit 737c97e
(floorplan of run 17) on 8 threads to a routed, filled and merged GDS, and
through a whole ``signoff run signoff/bield.toml --record`` on 8 threads.
The ECO repair round was not run (``ECO_REPAIR=0``, now the default), so the
routed database went to fill and GDS as the router left it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Note
   * - placement
     - +0.041
     - 
     - density 0.40
   * - clock tree and repair
     - +0.248
     - +0.116 / +0.091
     - gates centred and held
   * - capture and shift hold repair
     - 
     - before: -0.68 and -1.05
     - 139 and 893 hold cells
   * - global route, before repair
     - -2.927
     - -0.506 / -0.834
     - overflow 0, 6.69 m of wire
   * - global route, after repair and antennas
     - -1.333
     - +0.081 / -0.035
     - 
   * - detailed route
     - 
     - 
     - 0 violations, 5.58 m of wire
   * - extracted (flow's own timer)
     - -2.092
     - -0.214 / -0.129
     - 

Global routing took about 10 minutes and detailed routing about 10; the
router ended with no violation after three antenna rounds.

The ECO round (``repair_design`` and ``repair_timing`` on extracted loads,
with the route stage's guides read back) fixed the slew, capacitance and
fanout misses and brought the estimated setup to -0.023 ns, but its detailed
route stopped::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1625.28, 2527.56)
  end=(1625.76, 2540.29), layer Metal2 on net net2282

The router reads back its own jogs to the off-grid macro and pad pins as
non-orthogonal wires. With every net on a macro or pad pin unrouted as well
(3,321 nets), the router started at 706,557 violations and was stopped. The
round is off until the saved wires can be read back.

Sign-off
--------

SIGNOFF FAIL. The tool's own lines::

  FAIL  slack        72 of 85 items passed
        fail setup/func/slow_1p08V_125C: -2.9589 ns, core.free_list.fresh[13]$_DFFE_PN0P_/Q
             to core.hit_store.bank_access[5]$_DFF_PN0_/D; 221 of 7551 endpoints miss
        fail hold/shift/slow_1p08V_125C: -0.32578 ns, core.mbist.address[4]$_DFFE_PN0P_/Q
             to core.hit_store.bank3.rdata[12]$_DFF_P_/SCD; 11 of 7549 endpoints miss
  FAIL  antenna      fail nets: net25106 on Metal2 at wire25106/A (ratio 203.93, at most 200.00)
  FAIL  rtl          fail registers: 89 of 6053 registers' next states differ from the RTL
  FAIL  sdc          fail input_delay/shift: link_data[0] ... [5.196, 13.2] ns against the pin edge
  FAIL  drc          fail rule/metal1_filler_Offgrid: 1552 (All features are on a drawing grid of 5 nm)
  PASS  lvs          26 of 26 items passed
  PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15 (84ba41a)
     - Run 18
   * - setup
     - -2.77 ns
     - -2.96 ns, 221 endpoints
   * - hold
     - -2.11 ns (shift, 97 endpoints)
     - -0.33 ns (shift, 11 endpoints), -0.27 ns (func)
   * - ``spi_miso`` output setup
     - -0.24 ns
     - pass
   * - port skew in shift and capture
     - 1.75 ns
     - pass
   * - clock-pin slew at typical
     - 804 ps (46 spare flops)
     - 586 ps (62 bank read-data flops)
   * - chip terminals above Metal5
     - 74
     - none
   * - slew / capacitance pins over (slow)
     - 201 / 135
     - 200 / 153
   * - antenna
     - clean
     - 1 net at 203.9
   * - RTL against the netlist
     - pass
     - 89 registers not proved, 3 differing
   * - DRC
     - Metal1 and Metal2 density (4 rules)
     - density passes; 1,552 Metal1 fill squares off the 5 nm grid
   * - LVS
     - 26 of 26
     - 26 of 26

Diagnosis and what follows:

- The worst setup paths run through long nets on ``sg13g2_buf_1`` placement
  buffers (0.43 pF at 2.7 ns slew) and through delay cells that the capture
  hold repair put on functional paths. Both call for the ECO round on
  extracted loads, and the capture and shift hold repair belongs on routed
  parasitics with a setup margin.
- The tester budgets of shift and capture count from the mean clock arrival in
  the constraints, and sign-off judged them at the pin. ``signoff/bield.toml``
  now names ``against = "mean"`` for them; ``--only sdc`` then passed.
- The RTL check pairs registers by name. Synthesis merged the MBIST compare
  registers that are equal across banks, which leaves 52 RTL registers without
  a partner; the three that differ are in the same group. This is not yet
  diagnosed further. Every bench run passes on the final netlist.
- The denser Metal1 fill reaches the density rules, but the squares on grids
  shifted for each free polygon land off the 5 nm drawing grid (1,552 Metal1
  squares, near the north-east ring corner). The shifted origins must be
  snapped to the grid.
- The MBIST load, measured by ``make ir-mbist``: 59.4 mW and 0.53 % drop,
  below the workload (86.8 mW, 0.54 % in this run), which stays the load of sign-off's power run.

Own checks on the final database, all passing: utilization 56.1 %, decap
3.10 %, 552 spare cells (1.13 %) with the farthest cell 176 um from a group,
the floorplan and chain rules, the scan shift through all 20 chains (6,034
flops, 356 cycles), the four-state reset simulation and the forwarded-clock
margins (setup 0.414 ns, hold 1.307 ns at the slow corner). The floorplan
check first failed on the final database, since it took the hold repair's
delay cells for chain breaks and the tied scan enables of the spare flops for
loose ones; both are now allowed for.
