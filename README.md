# Bield-EVB

## Releases

| Release | Chip | Made by | Verdicts |
|---|---|---|---|
| 1.1.1 | release 1.0's own database with ECO 1 on the metal layers: register `LINK_MASK` at 0x19, `ID` reads 0xB1E2 | run 26: `make signoff THREADS=8` from an empty build folder (release commit 0e234c0), then `make release-eco1` and `signoff run signoff/bield_eco1.toml --release` | `make signoff`: **SIGNOFF PASS** at both levels (release 1.0 rebuilt byte for byte: 28 checks; ECO 1 on it: 29 checks); `--release`: **SIGNOFF PASS**, 30 checks (record 29 of 29) |
| 1.1 | withdrawn: built on run 25's rebuild of release 1.0, whose base layers differ from release 1.0's | run 25 | not to be used |
| 1.0 | the event builder, flat with its 90-pad ring | run 22: `make signoff` on 12a645e, `make release`, `signoff run signoff/bield.toml --release` | **SIGNOFF PASS**, 28 checks; `--release`: **SIGNOFF PASS**, 29 checks |

The figures below come from run 26 for release 1.1.1
(`runs/26-release-1.1.1.rst`) and from run 22 for release 1.0
(`runs/22-make-signoff.rst`). `signoff/pending` holds no row. The release
notes (`doc/release.rst`) give each package's checksums, the hand-off note
(`doc/handoff.rst`) its contents and the database that a next change
starts from.

## Release 1.1.1 (ECO 1 on release 1.0)

Release 1.1.1 adds the register `LINK_MASK` at 0x19 (one bit a link; a
masked link's hits are taken and discarded uncounted) and reads `ID` as
0xB1E2; the rest of the register map, the counters and the readout format
are release 1.0's (`doc/interface.rst`). It is a metal-only ECO on release
1.0's own signed-off database (run 22, SHA-256 `10b02f5c...`), built from
the spare cells placed with the release: no cell is added, moved, resized
or removed, and every base layer of release 1.0 stays (`doc/eco1.rst`).
Its RTL and testbench are patches in `eco/`, applied by make to copies
under `build/eco1`. It replaces release 1.1, which made the same change on
a rebuild of release 1.0 whose base layers were not release 1.0's.

Release 1.0's database is kept as an exact rebuild: the clock tree stage
sets every standard cell to release 1.0's mirroring
(`flow/cts_mirrored.txt`), so that `make final` gives run 22's files byte
for byte, and make starts the ECO only from a database whose SHA-256 is
release 1.0's (`eco/release-1.0.sha256`); a copy with one cell flipped is
refused. From this release on, a package carries its final database and
DEF.

Run 26 made both levels in `make signoff THREADS=8` from an empty build
folder. Its first pass, on ff63a25, rebuilt release 1.0's final database
and DEF byte for byte and was stopped once its new stage comparison had
failed on the SPEF's date line and the GDS's time stamps alone; the
comparison was fixed (0e234c0, no flow input changed) and `make signoff`
was started again in the same folder, where every flow stage was kept
(`inputs unchanged, kept`). On that pass: `make rebuild-compare` 23 of 23
files equal to run 22's; release 1.0 signed off (**SIGNOFF PASS**, 28
checks); the digest check accepted `build/bield/final.odb` as release
1.0's and the flipped copy was refused; ECO 1 built on it gave run 24's
database byte for byte (`dbc93033...`: the same plan, the same 142 spares,
the same 237 nets) and signed off (**SIGNOFF PASS**, 29 checks). `make
release-eco1` packed it, and `signoff run signoff/bield_eco1.toml
--release` gave **SIGNOFF PASS**, 30 checks with the release bars (record 29 of 29 figures compared; lock, rebuilt, levels and faults not applicable); `signoff run signoff/bield.toml --release` on the rebuilt release 1.0 beside it gave **SIGNOFF PASS**, 29 checks. The lock of both configurations passes in the checkout.

| Target | Limit | Release 1.0 (run 22) | Release 1.1.1 (run 26) |
|---|---|---|---|
| Setup, every mode and corner | not negative | +0.077 ns | +0.071 ns (func and mbist, slow: release 1.0's own path, +0.077 ns before the ECO) |
| Hold, every mode and corner | not negative | +0.029 ns | +0.016 ns (shift, fast: a `LINK_MASK` flop's data from the SPI request flops) |
| Slew, capacitance, fanout | within limits | pass | pass |
| Antenna | no violation | 0 | 0 |
| DRC, LVS | clean | clean, 26 of 26 | clean (0 markers with the kit's rules), 26 of 26 |
| Frozen against release 1.0's own database | ports, pins, outline, placement, base layers, clock tree, supply metals | | 11 of 11, against run 22's database (`10b02f5c...`) |
| Cells added, moved, resized, removed (goals of the level) | 0 | | 0, 0, 0, 0 |
| Equivalence, RTL, gate simulation, bench | pass | 6 of 6, 6 of 6, 24 of 24, 17 of 17 | 6 of 6, 6 of 6, 24 of 24, 17 of 17 |
| Coverage, mutants on the revised RTL | 90 %; 85 % and 70 % | 98.7 %, 98.1 %; 26 of 30, 19 of 20 | 98.7 % lines, 98.2 % branches; 26 of 30, 19 of 20 control |
| Sustained readout, hits lost | 333, 0 | 386, 0 | 386, 0 |
| Static IR drop | 1.6 % | 0.53 % at 87.7 mW; MBIST 0.49 % | 0.54 % at 87.7 mW; 0.49 % at the MBIST load, 59.9 mW (own) |
| Spares used and left (own) | every unused spare tied | 0 used, 588 | 142 in 45 groups (45 for the cones, 97 repeaters); 446 left, 53 groups untouched; farthest cell 774 um from an untouched group |
| Nets rerouted | | | 237 touched by the stage, 265 whose wires differ from release 1.0's |
| Timed netlist, MBIST and scan (own) | pass at slow and fast | pass; 0 of 46,000 capture bits differ | pass; capture 0 of 46,000 bits differ at each corner |
| Reset, completeness, readout margins (own) | pass | pass; `ro_data` setup 1.098 ns, hold 1.191 ns (slow) | pass; `LINK_MASK` reads 0 after `rst_n`; 6,034 of 6,132 flops on the chains, the 8 `LINK_MASK` flops off them; `ro_data` setup 1.098 ns, hold 1.191 ns (slow) |

The hold margin on the new flops' data in shift is thin (+0.016 ns at
the fast corner, `spare_9_flop/SCD`) but passes.

![ECO 1 rerouted nets](doc/images/eco1_nets_run26.png)

*The 237 nets that ECO 1 rerouted, over the chip, from run 26's database
(`flow/eco1_image.tcl`, `make eco1-image`); every other wire, the supply
grid and the fill are left out. The decode, the read muxes and the eight
`LINK_MASK` flops stand in the spare groups of the SPI corner (south-west);
the eight mask bits climb the left edge and the spine to the mux tree
beside `s1_hit` and `lost_valid`, which the arbiter's `hit_link` reaches
along the north side of bank 3.*

## Release 1.1 (withdrawn)

Release 1.1 (run 25) made the same change on run 25's rebuild of release
1.0 (`e428718e...`), not on release 1.0's own database: three cells of the
rebuild's clock tree stood in another orientation and its repair cells
differed (cell area 915,958 against 915,773 um2), and its frozen table
compared the ECO with that rebuild. A fab holding release 1.0's base masks
could not use it. Its record stays in `runs/25-release-1.1.rst` and in the
release notes; its package must not be used.

## Release 1.0

Release 1.0 is run 22, one `make signoff` from an empty build folder on
commit 12a645e, judged by the machine's `signoff` command:

- `make signoff`: **SIGNOFF PASS**. 28 checks passed, nothing in `signoff/pending`; the own checks and the timed-netlist runs beside it passed (record not applicable, since `--record` wrote the figures).
- `signoff run signoff/bield.toml --release`: **SIGNOFF PASS**, 29 checks
  passed with the release bars and nothing open (lock, frozen, rebuilt,
  levels and faults not applicable).
- `make release`: the hand-off package with its pad list and checksums
  (`doc/release.rst`, `doc/handoff.rst`). With release 1.1.1 the package
  gains the final database and DEF (`make release-1.0-database`, from run
  26's rebuild, whose digests are release 1.0's); its other files and their
  checksums are unchanged.

The lock is compared only from the project's own checkout, so both runs
in the clean clone read it as not applicable; `signoff run
signoff/bield.toml --only lock` passes on the same commit in the checkout.
How the run was made, and what was kept between its two passes, is in
`runs/22-make-signoff.rst`.

Release 1.0 rebuilds and signs off from the commit of release 1.1.1: run
26's first level is that rebuild, whose files from synthesis to the final
database equal run 22's (**SIGNOFF PASS**, 28 checks, setup +0.077 ns,
hold +0.029 ns, the figures of run 22). The package of release 1.0 stays
run 22's.

![Routed chip](doc/images/routed_run22.png)

*Routed chip, run 22 (commit 12a645e, `make signoff`): the bank array in
two columns around the logic spine, the read-data registers in the pin
channels between the pairs of banks, the window table and the readout FIFO
along the north edge, the keep-out at the south-east corner. The supply
grid is left out of the picture.*

## Rebuilds

A rebuild of release 1.0 from the commit of release 1.1.1 gives run 22's
files byte for byte, from synthesis to the final database and DEF, and the
SPEF and GDS with only their time stamps different (`make
rebuild-compare`, which `make signoff` runs: 23 of 23 in run 26). Up to
release 1.1 it did not: every stage up to the spare cells repeated, but the
clock tree stage's `optimize_mirroring` flips cells that tie on wire length
in an order that follows the session's memory addresses (six runs of that
stage on one input gave five databases, differing in up to six cells), and
every later stage followed the flipped cells, so rebuilds moved setup by up
to 0.1 ns either way (run 25: +0.096 against +0.077 ns, three cells
flipped). The stage now sets every standard cell to the mirroring of run
22's clock-tree database after `optimize_mirroring`
(`flow/cts_mirrored.txt`, generated by `scripts/cts_mirrored.tcl`); in run
26 it set two cells, and routing and the flow's ECO rounds then repeated
run 22 exactly.

What a rebuild does not reproduce: run 22's GDS and SPEF carry the time
of their making (the merge writes no time stamps since), so the rebuilt GDS
is another file with the same layout; and a change to a flow stage, a tool,
the machine's libraries or the thread count (`THREADS=8`) can move any stage
after it. `make rebuild-compare` then names the first stage that differs,
and the ECO does not start, since its start must carry release 1.0's
digest; release 1.0's package holds the database for that case
(`doc/handoff.rst`, Starting a change). In the project's own files, the
stage digests sort file names in the C locale.

## Design

Bield-EVB is the event-builder readout chip of a pixel tracking hybrid, in IHP
SG13G2. Eight front-end links at 50 MHz deliver hits into a banked,
linked-list hit store of 8,192 cells in eight SRAM banks. Each hit joins the
chain of its 160 ns event window, and a trigger reads one to three windows out
as an event on a 20-bit source-synchronous port with a forwarded clock. The
core runs at 100 MHz. The chip has an SPI register port, MBIST on all ten
macros, full scan, and is taken flat with its 90-pad ring.

## Status

Every target of the requirements is met in run 22 (and in run 26, whose
rebuild of release 1.0 equals run 22's files), and every own check
passes: the spare distance, the timed final netlist (MBIST and scan at
slow and fast), the memory faults on the final netlist, scan completeness,
the four-state reset and the forwarded-clock margins. RTL freeze was
declared with run 18, and the RTL is unchanged since. The outline is the
frozen one (core 2,431 um, die 3,111 um).

| Target | Limit | Measured in run 22 |
|---|---|---|
| Testbench on RTL | every run passes | 12 of 12 runs (17 of 17 items) |
| Sustained readout | at least 333 hits per 1000 cycles | 386 |
| Hits lost at full rate | 0 | 0 |
| Bank load (accesses per 1000 cycles) | even | 155 to 157 on each bank |
| Coverage | 90 % lines and branches | 98.7 % lines, 98.1 % branches |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 (86.7 %), 19 of 20 control |
| Equivalent mutants (own, `make mutant-equiv`) | proved | 2 of 2 proved (CI on 12a645e); the third survivor, `check_pending` in the bank wrapper, proved since (CI on the head) |
| MBIST with faulty memories (own) | the failing macro reported, pass once removed | 6 faults in 3 macros, each reported, on the RTL (CI) and on the final netlist (`make annotated-faults`) |
| Gate-level simulation of every run, equivalence, crossings | pass | 24 of 24, 6 of 6, 18 of 18 |
| RTL against the final netlist | pass | pass |
| Size | about 30,000 instances | 31,633 logic cells |
| Die area | 9,660,000 to 9,697,000 um2 | 9,678,321 um2 (3,111 um square) |
| Utilization | 52 % at RTL freeze | 52.4 % placed, 55.0 % routed |
| Setup, every mode and corner | not negative | +0.077 ns (func and mbist, slow) |
| Hold, every mode and corner | not negative | +0.029 ns (shift, fast) |
| Port skew | 0.5 ns (func), 1.2 ns (test) | pass, 0.95 ns at worst (test modes) |
| Clock-pin slew | 150 ps at typical | 97 ps |
| Slew, capacitance, fanout | within limits | pass |
| Static IR drop | 1.6 % | 0.53 % at 87.7 mW (workload); MBIST load 59.8 mW, 0.49 % |
| Decap | at least 3 % of the core | 3.10 % |
| Spare cells (own) | about 1 %, every cell within 200 um | 588 cells in 98 groups (1.19 %), farthest cell 190 um |
| Antenna, DRC, LVS | clean | clean; DRC 0 markers, LVS 26 of 26 |
| Routing layers | signals on Metal1 to Metal5 | pass |
| Scan shift through every chain (own, zero delay) | pass | pass, 20 chains of 285 to 308 flops, 6,034 flops |
| Scan on the timed netlist (own) | pass at slow and fast | chain test passes; capture 0 of 46,000 compared bits differ at each corner |
| MBIST on the timed netlist (own) | pass at slow and fast | pass at both |
| Stuck-at coverage of the capture cycle (own, `make stuck-at`) | measured | 35.4 % for the 8 capture patterns, 76.8 % for 1,024 random patterns; no ATPG |
| Scan completeness (own) | every flop on a chain, the rest listed | 6,034 of 6,132; the 98 off are spare flops |
| Four-state reset (own) | no unknown control output | pass |
| Forwarded-clock margins (own) | positive | setup 1.098 ns, hold 1.191 ns (slow) |
| Protocol models | no error | both pass, 6.7 M and 11.2 M states (`make model`, e2c2275) |

What stays open is listed in the hand-off note under Known limitations:
there are no deterministic scan patterns, so stuck-at coverage stays at
the random patterns' 76.8 %, the macros and the kit's I/O cells are black
boxes to DRC and LVS, and the pads' own supplies are not analysed.

To rebuild release 1.0 from a clean checkout of its commit:

    mkdir -p build && make signoff THREADS=8 && make release
    signoff run signoff/bield.toml --release --out build/signoff-release

The same `make signoff` on the commit of release 1.1 (e77e040 or later)
rebuilds release 1.0 and then release 1.1 on it; then:

    make release-eco1
    signoff run signoff/bield_eco1.toml --release --out build/signoff-release-eco1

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
| `eco/` | revision 1.1: RTL and testbench patches, design file, make targets of the ECO |
| `signoff/` | sign-off configuration of both levels, locked limits, open items |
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
| `make test` | the CI sequence: sign-off of lock, design, bench, coverage and mutants; the release digest check on its small case, with its fault; the memory-fault MBIST run and the mutant proofs; the flow through global placement and scan stitching with its checks; early sign-off on the stitched database; the floorplan rules, the scan shift simulation and the stuck-at simulator's small case, each with its fault case |
| `make place` | synthesis through placement into `build/bield/` (stages rerun only when their inputs' content changes) |
| `make model` | both protocol models, outside CI |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make signoff` | `make final` (every stage, the ECO rounds included), `make rebuild-compare`, the own layout checks, scan shift, four-state reset, forwarded-clock margins, hand-off views, the MBIST IR load, MBIST and scan on the timed final netlist and the whole sign-off run; then revision 1.1 on that database once its digest is release 1.0's (`make eco1`, `make eco1-base-fault`, `make eco1-checks`, the timed ECO netlist) and its whole sign-off; both record their figures in `runs/signoff.csv` |
| `make mbist-faults` | MBIST against stuck-at and coupling faults in the SRAM models, outside the sign-off bench |
| `make mutant-equiv` | proofs that the three equivalent mutants are equivalent |
| `make annotated-bench`, `annotated-scan`, `annotated-completeness` | MBIST, the scan chains and capture patterns on the final netlist with SDF at slow and fast, and the flops on the chains |
| `make annotated-faults` | the six memory faults on the final netlist (Verilator, no SDF) |
| `make stuck-at` | stuck-at coverage of the capture cycle on the synthesized netlist |
| `make release` | the hand-off package from the signed-off database, with the database, its DEF, the pad list and checksums (`doc/handoff.rst`) |
| `make views` | hand-off views into `build/bield/views/`: GDS, LEF, netlist, SPEF, an SDC for each mode and a Liberty view for each corner |
| `make routed-image` | the picture of the routed chip |
| `make eco1-sources`, `eco1-bench` | the patched RTL and testbench of revision 1.1 under `build/eco1`, and its bench |
| `make eco1` | revision 1.1: synthesis of the patched RTL, the cone plan (`scripts/eco_cones.py`), the ECO stage (`flow/eco1.tcl`) on release 1.0's own database and its GDS; `RELEASE10_DB` may name a package's `bield_top.odb` |
| `make eco1-base` | copies `RELEASE10_DB` (default `build/bield/final.odb`) to `build/eco1/base/`, the ECO's start, only if its SHA-256 is release 1.0's (`eco/release-1.0.sha256`); `make eco1-base-fault` must see a copy with one cell flipped refused |
| `make rebuild-compare` | each file of `build/bield`, synthesis to GDS, against run 22's digests (`eco/release-1.0-stages.sha256`); fails on any that differs |
| `make eco1-checks` | the own checks of the ECO database: spares used and left, reset, forwarded-clock margins, views, MBIST IR load |
| `make eco1-annotated-bench`, `-scan`, `-completeness` | MBIST and scan on the timed ECO netlist at slow and fast, and the flops on the chains |
| `make eco1-image` | the picture of the nets that the ECO rerouted, over the chip |
| `make release-eco1` | the package of revision 1.1 |
| `make release-1.0-database` | adds the final database and DEF to release 1.0's package (`RELEASE10_PACKAGE`), each only with release 1.0's digest, its other files unchanged |

`build/` may be a link to a folder elsewhere, and is never committed.
