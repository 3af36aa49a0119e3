# Bield-EVB

Bield-EVB is the event-builder readout chip of a pixel tracking hybrid, in IHP
SG13G2. Eight front-end links at 50 MHz deliver hits into a banked,
linked-list hit store of 8,192 cells in eight SRAM banks. Each hit joins the
chain of its 160 ns event window, and a trigger reads one to three windows out
as an event on a 20-bit source-synchronous port with a forwarded clock. The
core runs at 100 MHz. The chip has an SPI register port, MBIST on all ten
macros, full scan, and is taken flat with its 90-pad ring.

![Routed chip](doc/images/routed_run21.png)

*Routed chip, run 21 (commit 592a728, `make signoff`) on the frozen outline:
the bank array in two columns around the logic spine, the read-data
registers in the pin channels between the pairs of banks, the window table
and the readout FIFO along the north edge, the keep-out at the south-east
corner. The supply grid is left out of the picture.*

## Status

The design is **not signed off**. Run 21 is one `make signoff` on the frozen
outline (core 2,431 um, die 3,111 um) in a clean clone: started from an empty
build folder on commit 83c07a7, stopped in the ECO and started again on
commit 592a728 in the same folder, with synthesis to detailed route kept
since their inputs had not changed (see `runs/21-make-signoff.rst`). Its
sign-off gave SIGNOFF FAIL with 24 checks passing. One timing miss is left:
setup at -0.116 ns on three clock-gate enables of the free-list FIFO (func
and mbist, slow), and DRC reports one Metal3 fill-density window (M3Fil.h).
Clocks, electrical and record failed only on run 19's pending rows, which
no longer matched a miss and are removed.
Hold in every mode, slew, capacitance, fanout, clock-pin slew and port skew
now pass. Three own checks miss: one antenna diode lies 262 um from a spare
group (at most 200), the MBIST run on the timed final netlist fails at both
corners, and its capture patterns differ in synchronizer stages (see below). Every miss stands in `signoff/pending` with its
figure and cause.

RTL freeze was declared with run 18. The standard cells take 714,151 um2 at
placement and the macros 2,358,486 um2, so 52 % utilization gives the core
of 2,431 um and the die of 3,111 um that the layout now uses. Later RTL
changes need a reason from a report, a review or a failing test; none was
made since.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench on RTL | every run passes | 12 of 12 pass | run 21, 88fc5ca |
| Sustained readout | at least 333 hits per 1000 cycles | 386 | workload run, run 19 |
| Hits lost at full rate | 0 | 0 | workload run, run 19 |
| Bank load (accesses per 1000 cycles) | even | 155 to 157 on each bank | workload run, run 19 |
| Coverage | 90 % lines and branches | pass | run 21 |
| Mutants | 26 of 30, 14 of 20 | pass: 26 of 30, 19 of 20 with `held_windows` | run 21; counts from the testbench's own run |
| MBIST with faulty memories (own, `make mbist-faults`) | the failing macro reported, pass once removed | 6 faults in 3 macros, each reported | CI on 0c9ca34 |
| Equivalent mutants (own, `make mutant-equiv`) | proved | 2 of 2 proved | CI on 0c9ca34 |
| Gate-level simulation of every run, equivalence, crossings | pass | pass (24 of 24 gatesim items) | run 21 |
| RTL against the final netlist | pass | pass | run 21 |
| Size | about 30,000 instances | 30,577 standard cells at synthesis | run 01, e2c2275 |
| Die area | 9,660,000 to 9,697,000 um2 | 9,678,321 um2 (3,111 um square) | run 21 |
| Utilization | 52 % at RTL freeze | 52.4 % placed, 55.0 % routed | run 21 |
| Setup, every mode and corner | not negative | -0.116 ns (func and mbist, slow, 3 endpoints, TNS -0.26 ns) | run 21 |
| Hold, every mode and corner | not negative | pass | run 21 |
| Port skew | 0.5 ns (func), 1.2 ns (test) | pass | run 21 |
| Clock-pin slew | 150 ps at typical | pass | run 21 |
| Slew, capacitance, fanout | within limits | pass | run 21 |
| Static IR drop | 1.6 % | 0.54 % at 87.6 mW (workload); MBIST load 59.8 mW, 0.49 % | run 21 |
| Decap | at least 3 % of the core | 3.10 % | run 21 |
| Spare cells (own) | about 1 %, every cell within 200 um | 570 cells (1.15 %); an antenna diode at 262 um | run 21 |
| Antenna | clean | clean | run 21 |
| DRC | clean | 1 rule: M3Fil.h, Metal3 fill under 25 % in the 800 um window at (1600, 800) | run 21 |
| LVS | clean | clean (26 of 26) | run 21 |
| Routing layers | signals on Metal1 to Metal5 | pass | run 21 |
| Scan shift through every chain (own, zero delay) | pass | pass, 20 chains, 6,034 flops | run 21 |
| Scan chains on the timed netlist (own) | pass at slow and fast | chain test passes at both; 61 and 59 of 47,008 capture bits differ, all in synchronizer second stages | run 21 |
| MBIST on the timed netlist (own) | pass at slow and fast | fails at both: `TRIGGERS_DROPPED` reads 0, 3 to 4 expected | run 21 |
| Scan completeness (own) | every flop on a chain, the rest listed | 6,034 of 6,129; the 95 off are spare flops | run 21 |
| Four-state reset (own) | no unknown control output | pass | run 21 |
| Forwarded-clock margins (own) | positive | setup 1.119 ns, hold 1.215 ns (slow) | run 21 |
| Protocol models | no error | both pass, 6.7 M and 11.2 M states | `make model`, e2c2275 |

The workload figures come from the testbench, which run 21 left unchanged
for those runs, so they stand from run 19.

Open, in the order they are to be taken:

- Setup on the free-list FIFO gate enables (-0.116 ns). The gates take the
  clock 1.5 ns before the read-data flops that launch the path, and the ECO
  cannot rebuffer the decoder net in between (RSZ-0075). A delay at those
  gates' clock pins, or an earlier read-data clock, is the next step.
- The MBIST run on the timed netlist fails at both corners on the dropped
  trigger count, while the same netlist passes every run at zero delay in
  sign-off and run 19's timed netlist passed. The cause is not found; the
  timed runs fold each net's wire delays into its driver, which can make up
  a race of a few hundred picoseconds.
- More Metal3 fill beside banks 4 and 5 (M3Fil.h).
- A spare group for the antenna diodes at the west core edge.
- The capture patterns on the timed netlist differ in 61 (slow) and 59
  (fast) of 47,008 bits, all in synchronizer second stages; the chain test
  passes at both corners.
- Release 1.0 waits for a signed-off run.

Short excerpts of the sign-off output are in the run records under `runs/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `bield_top` |
| `tb/`, `tests/cases/` | self-checking testbench and its generated stimulus |
| `model/` | reference model and case generator (Python), Rumur protocol models |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and `capture`, by clock and interface |
| `flow/` | ORFS synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | CI sequence and own checks (floorplan rules, scan shift) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, review table, testbench, protocol models, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (synthesis only), Yosys with `read_slang`,
SBY with Z3 (Debian's `z3`, which CI installs when missing), Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK. `make model` also needs Debian's
`rumur`, which its Makefile installs when missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI sequence: sign-off of lock, design, bench, coverage and mutants; the memory-fault MBIST run and the mutant proofs; the flow through global placement and scan stitching with its checks; early sign-off on the stitched database; the floorplan rules and the scan shift simulation, each with its fault case |
| `make place` | synthesis through placement into `build/bield/` (stages rerun only when their inputs' content changes) |
| `make model` | both protocol models, outside CI |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make signoff` | `make final` (every stage, the ECO rounds included), the own layout checks, scan shift, four-state reset, forwarded-clock margins, hand-off views, the MBIST IR load, MBIST and scan on the timed final netlist and the whole sign-off run, whose figures go to `runs/signoff.csv` |
| `make mbist-faults` | MBIST against stuck-at and coupling faults in the SRAM models, outside the sign-off bench |
| `make mutant-equiv` | proofs that the two equivalent mutants are equivalent |
| `make annotated-bench`, `annotated-scan`, `annotated-completeness` | MBIST, the scan chains and capture patterns on the final netlist with SDF at slow and fast, and the flops on the chains |
| `make release` | the hand-off package from the signed-off database, with the pad list and checksums (`doc/handoff.rst`) |
| `make views` | hand-off views into `build/bield/views/`: GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty view for each corner |
| `make routed-image` | the picture of the routed chip |

`build/` may be a link to a folder elsewhere, and is never committed.
