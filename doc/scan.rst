Bield-EVB scan chains
=====================

Every flop of Bield-EVB is an ``sg13g2_sdfrbp`` after the floorplan stage,
including the two stages of each ``sync2`` and ``rst_sync``. The scan stage
(``flow/scan.tcl``, ``make scan``) reads the placed database, stitches the
flops into 20 chains, adds the test muxes at the ``ro_data`` pads and writes
``build/bield/scanned.odb``. The order of every chain is written to
``build/bield/reports/scan_chains.txt``.

Ports and shift conditions
--------------------------

Each chain starts at the core side (``p2c``) of a link input pad, which also
feeds the functional logic, and ends at an ``sg13g2_mux2_1``
(``scan_out_mux_N``) in front of the ``c2p`` pin of ``ro_data[N]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Use in shift
   * - ``link_data[15:0]``, ``link_frame[3:0]``
     - scan inputs, one per chain
   * - ``ro_data[19:0]``
     - scan outputs, chain N on ``ro_data[N]``
   * - ``test_mode``
     - 1, selects the chain end (``A1``) at each test mux and ``core_clk`` at both clock muxes
   * - ``scan_en``
     - 1, every flop takes ``SCD``
   * - ``rst_n``
     - held at 1
   * - ``spi_cs_n``
     - held at 0, because a high level holds the SPI frame flops in reset
   * - ``link_clk``, ``spi_sclk``
     - held at 0
   * - ``core_clk``
     - shift clock, 40 ns

The scan inputs change after the rising edge and are captured within the
same cycle. A bit applied in cycle n appears on the chain's ``ro_data`` pin in
cycle n + L, where L is the number of flops on the chain.

Chains
------

The flops fall into three clock trees. With ``test_mode`` high all of them
run on ``core_clk``, but each tree keeps its own insertion delay.

.. list-table::
   :header-rows: 1

   * - Tree root
     - Flops
     - Chains
     - Length
   * - ``pad_core_clk``
     - 4,578
     - 15
     - 305 or 306
   * - ``link_clk_mux`` and ``spi_clk_mux``
     - 1,349 + 76
     - 5
     - 285

The longest chain is 7.4 % longer than the shortest. The SPI tree is too
small for a chain of its own, so it leads one of the link chains, and that
chain holds the only lockup latch. The split and the lengths are computed by
the stage, so they follow any change in the flop count.

Order
-----

- Flops are sorted along a Hilbert curve over the core, tree by tree, and
  each run of that order becomes a chain. A run is a compact cluster, so
  consecutive flops sit close together. Stretches of a single-tree chain are
  then reversed where that saves wire, and the chain is turned to start at
  its west end, near the scan inputs.
- Chain starts are matched to the scan-in pads, and chain ends to the
  ``ro_data`` pads, in order of height.
- The 16 falling-edge flops of the SPI shift-out register lead their chain.
  Behind a rising-edge flop they would take its new value half a cycle later
  and drop out of the shift.
- A chain from one tree into another gets an ``sg13g2_dllrq_1`` lockup latch
  (``scan_lockup_N``, ``RESET_B`` on a tie-high cell). Its ``GATE_N`` is on the
  clock net of the launching flop, so it is open while that clock is low and
  holds the bit across the skew between the trees.
- The stages of a synchronizer stay on the chains, because the specification
  puts every flop on one. Each first stage is placed directly ahead of its own
  second stage, so it feeds nothing but that stage, and no chain ends on it.
  Where the flop ahead of a first stage would be a pad or a flop of another
  tree, the pair moves one place down behind a flop of its own tree.
- Spare cells (names beginning with ``spare``) stay off the chains.

After stitching, the new cells are legalized and ``repair_design`` buffers the
long scan wires. ``scan_en`` and ``test_mode`` are freed from their case
analysis for that step, so their fanout trees are built too (about 1,100
buffers, almost all on ``scan_en``).

Test clocks and hold
--------------------

Both clock muxes sit beside the ``core_clk`` pad. Once the trees are built,
their ``A1`` inputs are moved from a leaf of the core tree to the pad's own
net, so in test a link or SPI register sees the pad, its mux and its own tree,
as a core register sees the pad and the core tree. Fed from a leaf, the link
tree came 1.75 ns after the core tree in run 15.

After the tree stage, the ``held`` stage repairs hold in the capture mode and
then in the shift mode, each in a session of its own with that mode's
constraints. Capture times the functional data inputs only and shift the scan
inputs only, because ``scan_en`` selects one of them in every scan flop and
the kit's arcs carry no condition on ``SCE``. The tester's budgets count from
the ``core_clk`` pin, as every pad budget does: its 2 ns hold budget meets
registers whose clock arrives more than 4 ns after the pin, so this stage puts
delay cells on the tester inputs. Both sessions repair to a margin of 0.1 ns
on placement parasitics. Margins of 0.3 ns in capture and 0.5 ns in shift,
tried on run 18's tree, took 8,300 hold cells and still left shift at
-0.75 ns; the misses that routing adds are left to the ECO stage and sign-off.

``scripts/check_floorplan.tcl`` traces each chain back from its test mux once
a database is stitched. It checks the scan-in pad, a tree change only
behind a lockup latch, no chain ending on a first stage, every scan flop on
exactly one chain and the balance within 10 %.

Shift check
-----------

``make scan-check`` writes a netlist from ``SCAN_DB`` (``scanned.odb`` unless
set, for example to the final database) and runs ``scripts/scan_shift.py``.
The script reads the chain list, checks that every scan flop of the netlist
is on exactly one chain, and simulates the netlist in Icarus with the kit's
cell, I/O and SRAM models. It shifts a pseudo-random sequence 48 cycles longer
than the longest chain into all 20 chains under the conditions above.

It then compares each ``ro_data`` pin with its scan input delayed by exactly
the chain's length, and in each of the last 32 cycles compares every listed
flop with the bit expected at its position. A mismatch, a missing or
unreadable file, or a failed compile or run gives a non-zero exit.

The kit's flop models switch ``Q`` with no delay, so a flop behind more clock
buffers than its neighbour would take the neighbour's new value. The script
therefore simulates a copy of the cell models with 0.1 ns on ``Q`` and
``Q_N``. The copy is written into the work folder only.

``make scan-check-fault`` swaps the first two flops of chain 0 in a copy of
the list and passes only if the check fails on them.

.. list-table::
   :header-rows: 1

   * - Run on ``scanned.odb``
     - Result
     - Time
   * - ``make scan``
     - 20 chains of 285 to 306 flops, 1 lockup latch
     - 45 s
   * - ``make scan-check``
     - all 6,003 flops shifted 354 cycles unchanged, every chain at its listed length
     - 17 s and 10 s for the netlist
   * - ``make scan-check-fault``
     - chain 0 position 1 held the wrong bit, failure as expected
     - 13 s

Timed netlist
-------------

``make annotated-scan`` and ``make annotated-bench`` run the final netlist in
Icarus with SDF written from the extracted parasitics (``flow/sdf.tcl``, one
corner a session), at the slow and the fast corner. ``make signoff`` runs
them beside the sign-off, with ``make annotated-completeness``,
``annotated-faults`` and ``stuck-at``. They need the routed database, which
CI does not build, so CI runs only the zero-delay shift simulation on the
stitched database and the stuck-at simulator's small case.

- The scan run (``tb/netlist_scan_tb.sv``) flushes zeros and ones through
  all 20 chains, shifts one random pattern, and then loads 8 random states,
  gives one capture pulse with ``scan_en`` low and ``test_mode`` high, and
  unloads. The expected captures come from a zero-delay run of the
  synthesized netlist with the same state loaded by flop name
  (``tb/netlist_capture_tb.sv``), with the macro outputs unknown. As a test
  tool would, this reference sets every flop off the chains to X after each
  load. Clock gate latches are left to follow their enables, because they
  are open until the capture edge, and any other kind of cell off the chains
  stops the run.
- A captured bit that is X in the reference is not compared. Two more
  reference runs, with the flops off the chains at 0 and at 1, sort these
  bits. A bit that is known in either of them is masked as unknown after
  load and listed with its reason in ``scan_reference/masked.txt``, and the
  run fails when more than 1 % of the captured bits are masked. A bit that
  stays X in both depends on a macro output and is counted apart.
- The bench run is the ``mbist`` run of the testbench on the same netlist.
- The completeness check counts the flops on the chains against every flop
  of the netlist and lists each flop off the chains by kind.

Icarus annotated the flat netlist of 45,000 instances in one call too slowly
(unfinished after 30 minutes), so the script splits the SDF into one file per
cell. Each net's largest wire delay is then added to its driver, so every
load of a net sees the same wire delay (653 ps of spread hidden at most at
the slow corner, 167 ps on clock nets). Conditional delays are dropped, the
SRAM read delay is a fixed delay in a copy of the model, and the timing
checks of the SDF are not applied. Hold races smaller than that spread can
therefore be hidden or made up.

``make annotated-fault`` passes only if a wrong expected register value in
the bench, one flipped scan bit and a renamed chain flop each fail.

On run 19's database the MBIST run passed at both corners, the flushes passed,
and the random shift missed on 3 chains at slow and 7 at fast, where sign-off
reported shift hold at -0.25 ns. The completeness check found 6,034 of
6,127 flops on the chains; the 93 off them are the spare flops.

On run 21's database every flop of the synthesized netlist is on a chain,
the synchronizer first stages included, so no captured bit was masked.
Run 22 (release 1.0) gave the same counts as the last row below at both
corners, with the MBIST run passing at both.

.. list-table::
   :header-rows: 1

   * - Captured bits
     - Slow
     - Fast
   * - Unloaded
     - 48,272
     - 48,272
   * - Masked (unknown after load)
     - 0
     - 0
   * - Not compared (macro output)
     - 2,272
     - 2,272
   * - Compared
     - 46,000
     - 46,000
   * - Different, kit's models as read by Icarus
     - 61
     - 59
   * - Different, ``ifnone`` paths made plain
     - 0
     - 0

The first runs found differences in second stages of synchronizers and in
the ``toggle_seen`` flops behind the register file's toggle synchronizers.
At the end of every load at slow the timed netlist held exactly the loaded
state in all 6,034 flops, first stages included. Each differing flop had
taken the value that its source flop captured in the same pulse. Icarus
leaves out an ``ifnone`` path on a clock edge, and in the kit's scan flop
that is the clock-to-Q path with ``SCE`` low, so in capture every flop
switched at its clock edge with no delay. A flop fed straight from another
flop that was clocked slightly earlier (18 ps for
``core.ts_gen.crossing[7].gray_bit`` at slow) took the new value. Static
timing in the capture mode holds these 15 paths by 0.36 ns or more at slow
and 0.11 ns at fast. With the ``ifnone`` paths made plain in the model
copies, no bit differs at either corner.

Stuck-at coverage
-----------------

No ATPG package served. The ATPG package tried from PyPI (``fault-dft``
0.9.4) wrote malformed port names in its cut step, and its ATPG step stopped
with an illegal instruction, twice. ``make stuck-at`` therefore measures the
coverage of the capture cycle with our own fault simulator
(``scripts/stuck_at.py``, which builds ``scripts/stuck_at_sim.cpp`` at run
time) on the synthesized netlist:

- Every input and output pin of a combinational cell is faulted at 0 and
  at 1. The 16 faults on the two clock muxes and the pads are left out.
- The chain flops are pseudo inputs and their D pins pseudo outputs. Macro
  outputs are unknown and macro inputs are not observed. ``core_clk`` is
  pulsed with ``test_mode`` high, ``scan_en`` low and ``rst_n`` high.
- The patterns are 64-bit words, simulated in three values. A fault counts
  as detected only where the good and the faulty value are both known and
  differ.
- The simulator must reproduce every bit of the zero-delay reference
  captures of the capture patterns, and 100 faults are evaluated again in
  full as a cross-check. A small netlist worked out by hand
  (``tests/cases/stuck_at``) must give its expected faults, and with a
  wrong cell function it must fail (``make stuck-at-case``,
  ``stuck-at-fault``, both in CI).

Run 22's synthesized netlist has 210,004 faults on 34,229 gates (174,586
after merging each input that is its net's only reader with the driving
output).

.. list-table::
   :header-rows: 1

   * - Patterns
     - Detected
     - Coverage
   * - the 8 capture patterns of ``annotated-scan``
     - 74,332
     - 35.4 %
   * - 64 random
     - 106,274
     - 50.6 %
   * - 256 random
     - 132,371
     - 63.0 %
   * - 1,024 random
     - 161,337
     - 76.8 %

Of the 48,667 faults that 1,024 random patterns leave, 3,850 have no path
to a flop or an output (logic that only feeds macro inputs), 7,334 are never
excited and 37,483 are excited but not propagated, about 30,000 of them in
``win_mgr``. A production test needs deterministic patterns for these, and
no ATPG tool was available to make them.

Open points
-----------

- No deterministic patterns exist for the faults that random patterns
  leave (see Stuck-at coverage).
