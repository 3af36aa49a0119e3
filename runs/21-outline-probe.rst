Probe 21: the frozen outline and the fixes at the causes of run 19's misses
==========================================================================

Commit 83c07a7 taken from synthesis to global route, before the route stage's
repair (``GRT_ONLY=1``, 7 threads, separate build folder). It decided that the
changes below go into run 21, a whole ``make signoff``.

- The outline fixed at RTL freeze: core 2431 um, die 3111 um. The macros are
  placed by the same rules against the new core edges.
- Each bank's 64 read-data flops start beside their own ``A_DOUT`` pins, in
  two rows at the bank's edge of the pin channel, with the read gate and
  ``read_pending`` at the middle, and are held there during global placement.
- A data slew rule of 1.0 ns at the slow corner in the placement and tree
  repairs, for the weak 4-input gates on long wires of the ``take_window``
  paths (RSZ-0075 in run 19).
- The back gaps between the bank pairs lose their rows and get a hard
  blockage, since a repair buffer there drove bank 5's ``A_DIN`` at 1.19 ns.
- Spare flops more than 100 um from their leaf driver get a leaf buffer of
  their own (29 of 95).
- In the shift session of the held stage, ``scan_en`` and ``test_mode`` are
  freed for one ``repair_design``: 47 slew and 9 capacitance violations,
  54 buffers on 56 nets.
- After the functional ECO, one round of hold repair in shift and one in
  capture on extracted loads (not reached by this probe).

The first try stopped in the decap stage on DPL-0033 (266 decap cells in the
back gaps, whose rows were still there under the new hard blockage). The
rows there are now cut, and the second try reached global route.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, slow unless stated)
     - Run 19
     - Probe 21
   * - utilization at placement (own check)
     - 
     - 52.4 %
   * - placement, core_clk setup WNS (ns)
     - -0.288
     - +0.069
   * - clock tree and repair, setup WNS / hold WNS (ns)
     - -0.495 / +0.095
     - +0.233 / +0.069
   * - capture and shift hold cells
     - 145 and 823
     - 90 and 550
   * - global route before repair, setup WNS / TNS (ns)
     - -3.394 / -628.9
     - -0.922 / -17.2
   * - global route before repair, hold WNS slow / fast (ns)
     - -0.999 / -1.221
     - -0.116 / -0.188
   * - overflow, wire length
     - 0, 6.36 m
     - 0, 5.93 m
   * - placement stage time
     - 201 s
     - 526 s

The read-data flops of each bank now lie within 25 um of their channel edge
(run 19: spread over up to 1.7 mm). No ``take_window`` path is among the
failing ones at global route. The worst path now runs from
``bank0.rdata[31]`` through the decoder to the enable of a ``free_list``
clock gate::

  3.663  core.hit_store.bank0.rdata[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
  12.531 core.free_list.fifo_entry[15].gate.gate_cell/GATE (sg13g2_slgcp_1)
  12.044 clock at the gate's CLK, before uncertainty
  -0.922 slack (VIOLATED)

It is ten such gating checks, all from the same launch, and they lose 1.6 ns
to the gate being clocked ahead of the read-data flops. The route stage's
repair works on these in run 21. The slew rule costs placement 5.5 minutes
more.

Not measured here: port skew, clock-pin slew and the electrical pins, which
need the routed database.
