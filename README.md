# Bield-EVB

## Releases

| Release | Chip | Made by | Verdicts |
|---|---|---|---|
| 1.2 | the event builder of release 1.1.1 with three defects mended and the scan-data exception narrowed, laid out anew on the same floorplan | run 27: `make final` on fc19627, `make signoff` on 733d560 after the last pin repairs, `make release` | `make signoff`: **SIGNOFF PASS**, 28 checks; `--release`: not run to its end (see below) |
| 1.1.1 | superseded by 1.2: release 1.0's database with ECO 1 on the metal layers (`LINK_MASK` at 0x19, `ID` 0xB1E2) | run 26 (commit 0e234c0) | **SIGNOFF PASS** at both levels; three defects at its pins (design review, Release 1.2) |
| 1.1 | withdrawn: built on run 25's rebuild of release 1.0, whose base layers differ from release 1.0's | run 25 | not to be used |
| 1.0 | the event builder, flat with its 90-pad ring | run 22: `make signoff` on 12a645e | **SIGNOFF PASS**, 28 checks; `--release`: **SIGNOFF PASS**, 29 checks |

The figures below come from run 27 (`runs/27-release-1.2.rst`), made on
the commits named above; this README's figures are those of that run.
`signoff/pending` holds no row. The sign-off with the release bars
(`signoff run signoff/bield.toml --release`) was started on release 1.2 but
had not finished its DRC when this work landed, so release 1.2 has no
`--release` verdict yet. The release notes (`doc/release.rst`) give
each package's checksums, and the hand-off note (`doc/handoff.rst`) its
contents and the database that a next change starts from.

## Release 1.2

Release 1.2 mends three defects that release 1.1.1 showed at its pins and
one timing exception that covered more than its reason (design review,
Release 1.2, F1 to F4). Each of the three new bench cases fails on release
1.1.1's RTL and passes on the repair; the fourth item is checked by
sign-off's timing, now with the `LINK_MASK` data timed.

| | Defect in release 1.1.1 | Mend | Test |
|---|---|---|---|
| F1 | With `ro_ready` low, events without hits kept leaving the readout queue; after 257 events the readout FIFO's write pointer passed its read pointer | the readout starts an event only with room in its FIFO, like a cell read; the queue then fills and later triggers are dropped and counted | run `backpressure,readout_room`; `make bench-depth` at `LINK_FIFO_DEPTH` 8 |
| F2 | `LATENCY` lowered at full link rate with back-to-back triggers: 14 to 16 hits dropped at the link FIFOs for each write | the table pipeline takes a waiting hit ahead of a readout lookup (retirement stays first) | run `late_restart,latency_catchup` |
| F3 | An SPI write frame cut by `rst_n` still wrote its register, and its last edge could meet the core's reset release | a frame counts only if its first rising edge came after `rst_n` rose; a cut read frame sends nothing more | run `resets_chip,spi_reset`; `make bench-depth` |
| F4 | The `CLK` to `SCD` arcs were disabled on every scan flop in func, mbist and capture, leaving the ECO's `LINK_MASK` data untimed | disabled only on scan flops whose `SCE` is traced to `scan_en`; every `LINK_MASK` flop now takes its data on `D` | sign-off timing; `make endpoint-slack` |

`LINK_MASK` and the revised `ID` are now in the RTL, so release 1.2 is a new
layout from synthesis on the frozen floorplan (same die, pads, macro places
and keep-out), not a metal change. The RTL, the constraints and the layout
were built in run 27: `make final THREADS=8` from an empty build folder in a
clean clone of fc19627 (about 100 minutes to the merged GDS), then `make
signoff`. Its sign-off failed on three items: a crossing entry named the
`spi_miso` flop as `miso_q` where synthesis names it `miso`, the window
table's `A_DOUT[22]` drove 67.5 fF against the macro's 64 fF (repair_design
leaves nets that a macro drives alone), and the clock pins of two
`read_pending` flops saw 187 ps of slew at typical against 150. The entry was
corrected, and a scripted stage on the routed database after the last ECO
round (`flow/pin_repairs.tcl`) added one buffer at the macro pin and one
among the two clock pins; `make signoff` then ran again in a copy of the
build folder, where every earlier stage was kept by content hash.

| Target | Limit | Release 1.2 (run 27) |
|---|---|---|
| Testbench on RTL | every run passes | 12 of 12 runs (17 of 17 items), the three repair cases chained into `resets_chip`, `backpressure` and `late_restart` |
| Repair cases at `LINK_FIFO_DEPTH` 8 (own, `make bench-depth`) | pass; release 1.1.1's RTL fails | 3 of 3 pass; `readout_room` and `spi_reset` fail on release 1.1.1's RTL |
| Sustained readout | at least 333 hits per 1000 cycles | 378 |
| Hits lost at full rate | 0 | 0 |
| Bank load (accesses per 1000 cycles) | even | 154 to 156 on each bank |
| Coverage | 90 % lines and branches | 98.7 % lines, 98.2 % branches |
| Mutants | 85 % and 70 % | 26 of 30 (86.7 %), 19 of 20 control; the three equivalent survivors proved (`make mutant-equiv`) |
| Gate-level simulation, equivalence, RTL against the final netlist | pass | 24 of 24, 6 of 6 (6,043 registers), 6 of 6 |
| Crossings | every crossing listed, with its structure | 19 of 19 |
| Size | about 30,000 instances | 31,472 logic cells (40,403 with buffers) |
| Die area | 9,660,000 to 9,697,000 um2 | 9,678,321 um2 (3,111 um square) |
| Utilization | 52 % at RTL freeze | 54.8 % routed standard cells (own check) |
| Setup, every mode and corner | not negative | +0.085 ns (func and mbist, slow: bank 7 read data to the readout's release slot) |
| Hold, every mode and corner | not negative | +0.031 ns (shift, fast: a link receiver's data into its FIFO pointer) |
| Port skew | 0.5 ns core, 0.6 ns link (func), 1.2 ns (test) | 0.18 ns core, 0.51 ns link; 0.68 ns at worst in the test modes |
| Clock-pin slew | 150 ps at typical | 89 ps |
| Slew, capacitance, fanout | within limits | pass, 0 pins over |
| Static IR drop | 1.6 % | 0.51 % at 86.4 mW (workload); MBIST load 59.2 mW, 0.46 % |
| Decap | at least 3 % of the core | 3.10 % |
| Spare cells (own) | about 1 %, every cell within 200 um | 564 cells in 94 groups (1.17 %), farthest cell 198 um |
| Antenna, DRC, LVS | clean | 0 nets; DRC 0 markers (863 rules, density); LVS 26 of 26 |
| Routing | signals on Metal1 to Metal5, no open or short | pass, 4.79 m of wire |
| Scan shift through every chain (own, zero delay) | pass | 20 chains of 285 to 308 flops, 6,043 flops, one lockup latch |
| Scan completeness (own) | every flop on a chain, the rest listed | 6,043 of 6,137; the 94 off are spare flops |
| Scan and MBIST on the timed netlist (own) | pass at slow and fast | pass; capture 0 of 45,912 compared bits differ at each corner |
| Memory faults on the final netlist (own) | each reported | pass, 6 of 6 |
| Stuck-at coverage of the capture cycle (own) | measured | 35.7 % for the 8 capture patterns, 75.9 % for 1,024 random patterns; no ATPG |
| Four-state reset (own) | no unknown control output | pass |
| Forwarded-clock margins (own) | positive | setup 1.236 ns, hold 1.226 ns (slow) |

The own checks ran in `make signoff` on 733d560; the timed-netlist MBIST
run ran again on 184e333 once the bench built in Icarus (both corners pass).

![Routed chip, run 27](doc/images/routed_run27.png)

*Routed chip, run 27 (release 1.2): the bank array in two columns around the
logic spine, the read-data registers in the pin channels between the pairs
of banks, the window table and the readout FIFO along the north edge, the
keep-out at the south-east corner. The supply grid is left out.*

The slack of the `LINK_MASK` flops and the SPI request flops in every mode,
from `make endpoint-slack` (worst of each group, ns):

| Mode | `LINK_MASK` `D`, setup / hold | `LINK_MASK` `SCD`, setup / hold | SPI request flops `D`, setup / hold |
|---|---|---|---|
| func, slow / fast | +6.360 / +0.715; +8.660 / +0.261 | untimed (scan data, `scan_en` at 0) | +53.945 / +0.331; +55.349 / +0.091 |
| mbist, slow / fast | +6.360 / +0.715; +8.660 / +0.261 | untimed | +53.945 / +0.331; +55.349 / +0.091 |
| shift, slow / fast | untimed (`scan_en` at 1) | +37.233 / +0.529; +38.181 / +0.183 | untimed |
| capture, slow / fast | +34.891 / +0.679; +37.392 / +0.171 | untimed | +26.642 / +0.331; +27.535 / +0.091 |

## Earlier releases

Release 1.1.1 is release 1.0's own database (run 22, SHA-256
`10b02f5c...`) with ECO 1 on the metal layers, built from spare cells in run
26 (`doc/eco1.rst`). Its patches, scripts and make targets (`eco/`,
`flow/eco1.tcl`, `flow/eco1_image.tcl`, `flow/cts_mirrored.txt`,
`scripts/eco_cones.py`, `scripts/release_base.sh`,
`scripts/cts_mirrored.tcl`, `scripts/layout_digest.py`,
`signoff/bield_eco1.toml`) stay in the tree outside the build and CI. They
run at commit 574903e, whose `make signoff THREADS=8` rebuilds release 1.0
byte for byte (`make rebuild-compare`: 23 of 23 files equal run 22's) and
ECO 1 on it, and whose `make release-eco1` packs release 1.1.1. Release 1.1
(run 25) made the same change on a rebuild of release 1.0 whose base layers
were not release 1.0's, and is withdrawn.

Release 1.0 is run 22, one `make signoff` on commit 12a645e: **SIGNOFF
PASS** with 28 checks, and 29 with the release bars (`runs/22-make-signoff.rst`,
`doc/release.rst`). Its package gained its final database and DEF with
release 1.1.1.

## Design

Bield-EVB is the event-builder readout chip of a pixel tracking hybrid, in IHP
SG13G2. Eight front-end links at 50 MHz deliver hits into a banked,
linked-list hit store of 8,192 cells in eight SRAM banks. Each hit joins the
chain of its 160 ns event window, and a trigger reads one to three windows out
as an event on a 20-bit source-synchronous port with a forwarded clock. The
core runs at 100 MHz. The chip has an SPI register port, MBIST on all ten
macros, full scan, and is taken flat with its 90-pad ring.

## Status

Every target of the requirements is met in run 27 (release 1.2), and every
own check passes. The outline is the frozen one (core 2,431 um, die
3,111 um).

What stays open is listed in the hand-off note under Known limitations:
there are no deterministic scan patterns, so stuck-at coverage stays at the
random patterns' figure, the macros and the kit's I/O cells are black boxes
to DRC and LVS, and the pads' own supplies are not analysed. The check of
the table-pipeline order fails on release 1.1.1 only at `LINK_FIFO_DEPTH` 2,
since eight FIFO places per link hold the whole catch-up. The proof of one
equivalent mutant (`check_pending`) takes 18 to 33 minutes, of the 60 that
the script allows.

To rebuild release 1.2 from a clean checkout of its commit:

    mkdir -p build && make signoff THREADS=8 && make release
    signoff run signoff/bield.toml --release --out build/signoff-release

Short excerpts of the sign-off output are in the run records under `runs/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `bield_top` |
| `tb/`, `tests/cases/` | self-checking testbench and its generated stimulus |
| `model/` | reference model and case generator (Python), Rumur protocol models |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and `capture`, by clock and interface |
| `flow/` | ORFS synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | CI sequence and own checks (floorplan rules, scan shift, timed netlist, memory faults, stuck-at coverage) |
| `eco/` | ECO 1 of release 1.1.1 (patches, design file, make targets), outside the build and CI; runs at commit 574903e |
| `signoff/` | sign-off configuration (`bield.toml`; `bield_eco1.toml` is release 1.1.1's ECO level), locked limits, open items |
| `doc/` | specification, interface, floorplan, review table, testbench, scan, protocol models, integration notes, hand-off and release notes |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (synthesis only), Yosys with `read_slang`,
SBY with Z3 (Debian's `z3`, which CI installs when missing), Verilator,
Icarus Verilog, g++ (CI installs Debian's `g++` when missing), KLayout and the IHP SG13G2 PDK. `make model` also needs Debian's
`rumur`, which its Makefile installs when missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI sequence: sign-off of lock, design, bench, coverage and mutants; the repair's runs at `LINK_FIFO_DEPTH` 8 with their fault case; the memory-fault MBIST run and the mutant proofs; the flow through global placement and scan stitching with its checks; early sign-off on the stitched database; the floorplan rules, the scan shift simulation and the stuck-at simulator's small case, each with its fault case |
| `make place` | synthesis through placement into `build/bield/` (stages rerun only when their inputs' content changes) |
| `make model` | both protocol models, outside CI |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make signoff` | `make final` (every stage, the ECO rounds and the last pin repairs included), the own layout checks, scan shift, four-state reset, forwarded-clock margins, the `LINK_MASK` and SPI request slack, hand-off views, the MBIST IR load, MBIST and scan on the timed final netlist, stuck-at coverage and the whole sign-off run, which records its figures in `runs/signoff.csv` |
| `make bench-depth` | `readout_room`, `latency_catchup` and `spi_reset` on a copy of the RTL with `LINK_FIFO_DEPTH` 8; `make bench-depth-fault` must see release 1.1.1's RTL fail them (`tests/cases/bench_depth/unrepaired.patch`, written by `make unrepaired-patch`) |
| `make endpoint-slack` | worst setup and hold slack of the `LINK_MASK` and SPI request flops' `D` and `SCD` pins in every mode at both corners |
| `make mbist-faults` | MBIST against stuck-at and coupling faults in the SRAM models, outside the sign-off bench |
| `make mutant-equiv` | proofs that the three equivalent mutants are equivalent |
| `make annotated-bench`, `annotated-scan`, `annotated-completeness` | MBIST, the scan chains and capture patterns on the final netlist with SDF at slow and fast, and the flops on the chains |
| `make annotated-faults` | the six memory faults on the final netlist (Verilator, no SDF) |
| `make stuck-at` | stuck-at coverage of the capture cycle on the synthesized netlist |
| `make release` | the hand-off package from the signed-off database, with the database, its DEF, the pad list and checksums (`doc/handoff.rst`) |
| `make views` | hand-off views into `build/bield/views/`: GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty view for each corner |
| `make routed-image` | the picture of the routed chip |

`build/` may be a link to a folder elsewhere, and is never committed.
