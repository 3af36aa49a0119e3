# Bield-EVB

Bield-EVB is the event-builder readout chip of a pixel tracking hybrid, in IHP
SG13G2. Eight front-end links at 50 MHz deliver hits into a banked,
linked-list hit store of 8,192 cells in eight SRAM banks. Each hit joins the
chain of its 160 ns event window, and a trigger reads one to three windows out
as an event on a 20-bit source-synchronous port with a forwarded clock. The
core runs at 100 MHz. The chip has an SPI register port, MBIST on all ten
macros, full scan, and is taken flat with its 90-pad ring.

![Routed chip](doc/images/routed_run19.png)

*Routed chip, run 19 (commit f12cbcf, `make signoff`): the bank array in two
columns around the logic spine, the window table and the readout FIFO along
the north edge, the keep-out at the south-east corner. The supply grid is
left out of the picture, and the bank buses fill the pin channels.*

## Status

The design is **not signed off**. Run 19 was one `make signoff` from an empty
build folder on commit f12cbcf: the RTL of commit 85cdf25 through every stage
and a two-round ECO on extracted loads to a routed, filled and merged GDS,
the own checks, the hand-off views, the MBIST IR load and the whole sign-off,
which gave SIGNOFF FAIL: 23 checks pass, slack and electrical
are open, and clocks (port skew) and record fail. Run 18's rows for rtl,
antenna and DRC no longer match a miss, so those checks failed only on their
stale rows, which are now removed (see the table and `runs/`). Every miss stands in
`signoff/pending` with its figure.

RTL freeze was declared with run 18. The standard cells take 714,151 um2 at
placement and the macros 2,358,486 um2, so 52 % utilization gives a square
core of 2,431 um and a die of 3,111 um. The layout still uses the trial
outline (core 2,400 um). Later RTL changes need a reason from a report, a
review or a failing test.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench on RTL | 11 runs pass | 11 of 11 pass | run 19, f12cbcf |
| Sustained readout | at least 333 hits per 1000 cycles | 386 | workload run, run 19 |
| Hits lost at full rate | 0 | 0 | workload run, run 19 |
| Bank load (accesses per 1000 cycles) | even | 155 to 157 on each bank | workload run, run 19 |
| Coverage | 90 % lines and branches | pass (at least 90 %) | run 19 |
| Mutants | 26 of 30, 14 of 20 | pass (7 survivors, listed in `doc/testbench.rst`) | run 19 |
| Gate-level simulation of every run, equivalence, crossings | pass | pass | run 19 |
| RTL against the final netlist | pass | pass | run 19 |
| Size | about 30,000 instances | 30,577 standard cells at synthesis | run 01, e2c2275 |
| Utilization | 52 % at RTL freeze | 56.7 % routed (trial core) | run 19 |
| Setup, every mode and corner | not negative | -0.99 ns (func and mbist, slow, 670 endpoints) | run 19 |
| Hold, every mode and corner | not negative | -0.25 ns shift (slow, 11 endpoints), -0.007 ns capture (fast); func and mbist pass | run 19 |
| Port skew | 0.5 ns (func), 1.2 ns (test) | 0.501 ns func; 1.79 ns shift and capture (SPI tree early) | run 19 |
| Static IR drop | 1.6 % | 0.54 % at 88.8 mW (workload); MBIST load 61.2 mW, 0.50 % | run 19 |
| Decap | at least 3 % of the core | 3.10 % | run 19 |
| Spare cells | about 1 %, within 200 um | 558 cells (1.14 %), farthest 174 um | run 19 |
| Antenna | clean | clean | run 19 |
| DRC | clean | clean (863 rules, density included) | run 19 |
| LVS | clean | clean (26 of 26) | run 19 |
| Slew, capacitance, fanout | within limits | 41 slew and 14 capacitance pins over (slow), 9 slew pins at typical | run 19 |
| Clock-pin slew | 150 ps at typical | 277 ps on 6 spare flops | run 19 |
| Routing layers | signals on Metal1 to Metal5 | pass | run 19 |
| Scan shift through every chain (own) | pass | pass, 20 chains, 6,034 flops | run 19 |
| Four-state reset (own) | no unknown control output | pass | run 19 |
| Forwarded-clock margins (own) | positive | setup 0.219 ns, hold 1.751 ns (slow) | run 19 |
| Protocol models | no error | both pass, 6.7 M and 11.2 M states | `make model`, e2c2275 |

Since run 19, `flow/cts.tcl` puts two delay cells ahead of the SPI clock
mux's test input (probe 20: capture hold misses before repair fell from
-1.18 to -0.30 ns, global-route setup before repair from -3.39 to -2.37 ns);
no routed run or sign-off has used it yet.

Open, in the order they are to be taken: setup on the take_window to
win_mgr.refs paths (weak gates on long wires; a tighter slew limit in the
flow's repair sessions) and on the bank read-data flops (deep gated read
trees: keep each bank's read-data flops together); the SPI tree's delay in
test mode (port skew); the scan_en tree's slew; test-mode hold on routed
parasitics; spare flops on long leaf nets; and the frozen outline
(core 2,431 um) in the floorplan.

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
Verilator, KLayout and the IHP SG13G2 PDK. `make model` also needs Debian's
`rumur`, which its Makefile installs when missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI sequence: sign-off of lock, design, bench, coverage and mutants; the flow through global placement and scan stitching with its checks; early sign-off on the stitched database; the floorplan rules and the scan shift simulation, each with its fault case |
| `make place` | synthesis through placement into `build/bield/` (stages rerun only when their inputs' content changes) |
| `make model` | both protocol models, outside CI |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make signoff` | `make final` (every stage, the two-round ECO included), the own layout checks, scan shift, four-state reset, forwarded-clock margins, hand-off views, the MBIST IR load and the whole sign-off run, whose figures go to `runs/signoff.csv` |
| `make views` | hand-off views into `build/bield/views/`: GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty view for each corner |
| `make routed-image` | the picture of the routed chip |

`build/` may be a link to a folder elsewhere, and is never committed.
