# Bield-EVB

Bield-EVB is the event-builder readout chip of a pixel tracking hybrid, in IHP
SG13G2. Eight front-end links at 50 MHz deliver hits into a banked,
linked-list hit store of 8,192 cells in eight SRAM banks. Each hit joins the
chain of its 160 ns event window, and a trigger reads one to three windows out
as an event on a 20-bit source-synchronous port with a forwarded clock. The
core runs at 100 MHz. The chip has an SPI register port, MBIST on all ten
macros, full scan, and is taken flat with its 90-pad ring.

![Routed chip](doc/images/routed_run18.png)

*Routed chip, run 18 (commit 737c97e): the bank array in two columns around
the logic spine, the window table and the readout FIFO along the north edge,
the keep-out at the south-east corner. The supply grid is left out of the
picture, and the bank buses fill the pin channels.*

## Status

The design is **not signed off**. Run 18 took the RTL of commit 85cdf25
through the flow of commit 737c97e to a routed, filled and merged GDS, and
the whole sign-off gave SIGNOFF FAIL (see the table and `runs/`). Every miss
stands in `signoff/pending` with its figure.

RTL freeze is declared with run 18: the misses that remain are physical
(placement WNS +0.041 ns, +0.248 ns after the clock tree). The standard cells
take 714,151 um2 at placement and the macros 2,358,486 um2, so 52 %
utilization gives a square core of 2,431 um and a die of 3,111 um. The
layout of run 18 still uses the trial outline (core 2,400 um, 53.4 % at
placement). Later RTL changes need a reason from a report, a review or a
failing test.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench on RTL | 11 runs pass | 11 of 11 pass | run 18, 737c97e |
| Sustained readout | at least 333 hits per 1000 cycles | 386 | workload run, run 18 |
| Hits lost at full rate | 0 | 0 | workload run, run 18 |
| Bank load (accesses per 1000 cycles) | even | 155 to 157 on each bank | workload run, run 18 |
| Coverage | 90 % lines and branches | pass (at least 90 %) | run 18 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | run 18 |
| Gate-level simulation of every run, equivalence, crossings | pass | pass | run 18 |
| RTL against the final netlist | pass | fails: registers merged across banks in synthesis (see pending) | run 18 |
| Size | about 30,000 instances | 30,577 standard cells at synthesis | run 01, e2c2275 |
| Utilization | 52 % at RTL freeze | 53.4 % at placement (trial core), 56.1 % routed | run 18 |
| Setup, every mode and corner | not negative | -2.96 ns (func and mbist, slow, 221 endpoints) | run 18 |
| Hold, every mode and corner | not negative | -0.33 ns shift, -0.27 ns func (slow) | run 18 |
| Port skew in test modes | within 1.2 ns | pass | run 18 |
| Static IR drop | 1.6 % | 0.54 % at 86.8 mW (workload); MBIST load 59.4 mW, 0.53 % | run 18 |
| Decap | at least 3 % of the core | 3.10 % | run 18 |
| Spare cells | about 1 %, within 200 um | 552 cells (1.13 %), farthest 176 um | run 18 |
| Antenna | clean | 1 net at ratio 203.9 (200) | run 18 |
| DRC | clean | Metal density passes; 1,552 Metal1 fill squares off the 5 nm grid | run 18 |
| LVS | clean | clean (26 of 26) | run 18 |
| Slew, capacitance, fanout | within limits | 200 slew and 153 capacitance pins over (slow) | run 18 |
| Clock-pin slew | 150 ps at typical | 586 ps on 62 bank read-data flops | run 18 |
| Routing layers | signals on Metal1 to Metal5 | pass | run 18 |
| Scan shift through every chain (own) | pass | pass, 20 chains, 6,034 flops | run 18 |
| Four-state reset (own) | no unknown control output | pass | run 18 |
| Forwarded-clock margins (own) | positive | setup 0.414 ns, hold 1.307 ns (slow) | run 18 |
| Protocol models | no error | both pass, 6.7 M and 11.2 M states | `make model`, e2c2275 |

Open, in the order they are to be taken: the ECO round on the routed
database (it stops on DRT-1010), test-mode hold repair on routed parasitics,
setup and electrical repair on extracted loads, the clock-pin slew of the bank
read-data flops, the Metal1 fill grid, the RTL check's merged MBIST compare
registers, and the frozen outline (core 2,431 um) in the floorplan.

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
| `make signoff` | `make final`, the own layout checks, scan shift, four-state reset, forwarded-clock margins, hand-off views, the MBIST IR load and the whole sign-off run |
| `make views` | hand-off views into `build/bield/views/`: GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty view for each corner |
| `make routed-image` | the picture of the routed chip |

`build/` may be a link to a folder elsewhere, and is never committed.
