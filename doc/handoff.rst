Bield-EVB hand-off
==================

Bield-EVB leaves the project as one flat chip in IHP SG13G2, with its pad
ring, bond pads, seal ring and fill in a single GDS. ``make release`` packs
the signed-off database of a run, its views and its sign-off report into
``build/release/`` for the assembly, test and board teams. Release 1.2 is the
package of run 27, the repaired RTL laid out anew, and replaces release
1.1.1; what differs for each team is under Release 1.2 below. Release 1.0 is
the package of run 22, and release 1.1.1 the package of run 26's ECO on
release 1.0's own database (``make release-eco1`` at commit 574903e). From
release 1.1.1 on a package also carries its final database and DEF. Release
1.1 (run 25) is withdrawn: it was built on a rebuild of release 1.0 whose
base layers differ from release 1.0's.

Package
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bield_top.gds``
     - merged layout, top cell ``bield_top``: pads, bond pads, seal ring,
       fill and the kit's SRAM layouts
   * - ``bield_top.v``
     - netlist with supply pins, without physical-only cells (fill, decap,
       antenna diodes, I/O fillers and corners, bond pads)
   * - ``bield_top_physical.v``
     - netlist with supply pins and every instance of the database
   * - ``bield_top.lef``
     - abstract of the chip
   * - ``bield_top.odb``
     - the signed-off OpenROAD database, the start of the next change
       (from release 1.1.1 on; added to release 1.0's package)
   * - ``bield_top.def``
     - the same layout in DEF, written from that database
   * - ``bield_top_slow.lib``, ``bield_top_typ.lib``, ``bield_top_fast.lib``
     - timing models in the ``func`` mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C
   * - ``bield_top_slow.spef``, ``bield_top_typ.spef``, ``bield_top_fast.spef``
     - extracted parasitics, with wire capacitance at 1.12, 1.00 and 0.88
       times the extraction rules
   * - ``bield_top_func.sdc``, ``bield_top_mbist.sdc``,
       ``bield_top_shift.sdc``, ``bield_top_capture.sdc``
     - resolved constraints of each mode
   * - ``pad_list.csv``
     - pad list, described below
   * - ``scan_chains.txt``
     - every scan chain with its scan-in and scan-out port and its flops in
       shift order
   * - ``signoff_report.json``
     - the sign-off report of this database
   * - ``SHA256SUMS``
     - digest of every other file

The receiver checks the package with ``sha256sum -c SHA256SUMS`` in its
folder. The sign-off report lists the digests of the database and GDS that
it judged, under ``inputs``.

Building the package
--------------------

``make signoff`` builds every stage to the merged GDS, writes the views into
``build/bield/views/`` and runs the sign-off, whose report lands in
``build/signoff/bield/report.json``. ``make release`` then packs these
files and rebuilds nothing. It stops with an error when:

- an input is missing or empty;
- the sign-off verdict is not one of ``RELEASE_VERDICTS`` (``PASS`` unless
  set);
- ``final.odb`` or ``final.gds`` differs from the digest in the report;
- the GDS copy in the views differs from ``final.gds``, because the views
  were then written from another database;
- a netlist does not hold, cell by cell, the instances of the database that
  it should, or lacks one of the supply ports ``VDD``, ``VSS``, ``IOVDD``
  and ``IOVSS``;
- the pad list cannot be made (see below).

The package holds the database itself (``bield_top.odb``) and a DEF that
the netlist session writes from it (``bield_top.def``).

The package is assembled in ``build/release.tmp/`` and renamed once it is
complete, so a failed run leaves the previous package untouched. The target
also copies the pad list to ``doc/pad_list.csv``, which is committed with the
release.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``BUILD``
     - ``build/bield``
     - build folder with the final database, GDS, SPEF, views and chain list
   * - ``SIGNOFF_REPORT``
     - ``build/signoff/bield/report.json``
     - sign-off report that judged ``BUILD``
   * - ``RELEASE``
     - ``build/release``
     - package folder
   * - ``RELEASE_VERDICTS``
     - ``PASS``
     - verdicts accepted

Starting a change
-----------------

A change to a release starts from that release's own database, never from
a rebuild of it: its masks are the ones a fab holds. The database is
``bield_top.odb`` in the release's package, and its SHA-256 is in the
package's ``SHA256SUMS`` and in the release notes. A change to release 1.2
starts from release 1.2's ``bield_top.odb``. For release 1.0 the project
checked this itself at commit 574903e, where ``eco/release-1.0.sha256``
records release 1.0's digests and the ECO copies its start only when the
digest matches:

    make eco1 RELEASE10_DB=PACKAGE/bield_top.odb RELEASE10_CHAINS=PACKAGE/scan_chains.txt

Release 1.1's package has no database and must not be used as a start.

Run 21's files, whose verdict was FAIL, were packed as a trial with
``RELEASE_VERDICTS="PASS OPEN FAIL"``. Release 1.0 was packed from run 22
with the defaults, and its sizes and checksums are in the release notes.

Release 1.2
-----------

Release 1.2 is the RTL of release 1.1.1 with three defects mended and one
timing exception narrowed (design review, Release 1.2), laid out anew from
synthesis in run 27 on the same floorplan: the same die, pad ring, pad
order, macro places and keep-out. ``make release`` packs it. For each
receiver:

- Assembly and board: the die, the pads, the bond pads, the supplies and the
  keep-out are those of release 1.0 and 1.1.1 (see Pad list for the
  comparison of ``pad_list.csv``). Every layer of the GDS is new, so
  release 1.2 needs a full mask set.
- Firmware: the register map is release 1.1.1's, and ``ID`` still reads
  0xB1E2. Three behaviours change, as the interface note states: the
  readout takes a trigger from its queue only while its FIFO has room, so
  with ``ro_ready`` held low the queue fills and later triggers are dropped
  and counted in ``TRIGGERS_DROPPED``; a waiting hit goes ahead of a readout
  lookup, so lowering ``LATENCY`` at full link rate drops no hit; and an SPI
  frame whose first rising edge comes before ``rst_n`` rises does nothing.
- Test: ``scan_chains.txt`` is new. Every flop of the design is on the 20
  chains, the eight ``LINK_MASK`` flops and the SPI frame flag among them;
  only the spare flops stay off. MBIST and its pads are unchanged.
- Timing: the Liberty views, SPEF and SDC are written from run 27's
  database. The hand-off SDC disables the ``CLK`` to ``SCD`` arcs only on
  scan flops whose ``SCE`` is on the ``scan_en`` tree.
- The next change: release 1.2's ``bield_top.odb`` is its start (see
  Starting a change).

Release 1.1.1 (ECO 1 on release 1.0) is superseded by release 1.2, and
release 1.1 (run 25) is withdrawn. Neither package is to be used for new
work.

Pad list
--------

``doc/pad_list.csv`` is generated by ``scripts/pad_list.tcl`` from the final
database and is not edited by hand. ``make pad-list`` writes it alone, and
``make release`` writes it into the package. The committed copy comes from
run 27's database (release 1.2). Its pads, places and bond pads are run
22's; only the scan column differs, since the chains were stitched anew.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``number``
     - pad number, clockwise from the south end of the west side, so pad 1
       is ``link_data[0]``
   * - ``side``, ``position``
     - side (W, N, E, S) and place along it, counted from the bottom on the
       west and east sides and from the left on the north and south sides,
       as in the floorplan note
   * - ``x_um``, ``y_um``
     - centre of the pad cell, from the die's lower-left corner
   * - ``bond_x_um``, ``bond_y_um``
     - centre of the bond pad
   * - ``instance``
     - pad instance
   * - ``signal``
     - port, or the supply net of a supply pad
   * - ``direction``
     - ``in``, ``out``, ``power`` or ``ground``
   * - ``cell``
     - pad cell of the kit
   * - ``supply``
     - supply net of a supply pad, or the pad-side and core-side supplies of
       a signal pad
   * - ``test``
     - scan-in or scan-out with its chain, scan enable, test mode or tester
       clock

Every coordinate and side is read from the database, so the list follows a
change of the outline without an edit. We ran the geometry part of the script
on a floorplan stage of the 3,111 um outline, where the north and east pads
came out 31 um further from the origin. The test
column is traced in the database as well. The first flop of each listed chain
must take its scan input from the listed scan-in pad, a test mux must drive
the listed scan-out pad, and scan enable, test mode and the tester clock are
the single pads that reach the ``SCE`` pins, the test mux selects and the
test inputs of the link and SPI clock muxes. A pad without a bond pad, a
port without a pad, an unreadable line in the chain list or a chain that
does not match the database stops the script.

Supplies and bonding
--------------------

The ring holds 90 pads: 74 signal pads, 6 VDD, 6 VSS, 2 IOVDD and 2 IOVSS.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads (W, N, E, S)
     - Feeds
   * - VDD
     - 1.2 V
     - 2, 1, 2, 1
     - core ring and grid, standard cells, SRAMs, core side of every pad
   * - VSS
     - 0 V
     - 1, 2, 1, 2
     - as VDD
   * - IOVDD
     - 3.3 V
     - 0, 0, 1, 1
     - I/O rails of the pad ring, pad side of every signal pad
   * - IOVSS
     - 0 V
     - 0, 0, 1, 1
     - as IOVDD

The four supplies run around the whole pad ring through the corner and filler
cells, so a pad feeds its supply wherever it stands. Every VDD and VSS pad
must be bonded, because the static drop limit of 1.6 % is met with all twelve
feeding the core ring. Run 22 read 0.53 % at 87.7 mW with the workload and 0.49 %
at 59.8 mW with MBIST.

Each pad has a ``bondpad_70x70`` outside it, 70 um square, whose centre lies
105 um from the die edge. The bond pads follow the pad pitch, which is
narrowest on the east side (88 um in runs 21 and 22, so 18 um between bond pads).
The seal ring lies in the 70 um between the bond pads and the die edge.

Keep-out
--------

The 250 x 250 um square at the south-east corner of the core is left to the
process-monitor ring oscillators. In run 22's database, on the 3,111 um
outline, it runs from (2520.56, 340.20) to (2770.56, 590.20) um, following
the core's corner. ``scripts/pad_list.tcl`` prints it from the database
on every run, and the finish stage writes it to ``final_keepout.txt`` in the
build folder.

Inside the square there is:

- no cell and no row, so no Metal1 rail, behind a hard placement blockage;
- no signal wire, behind routing blockages on Metal1 to Metal5;
- no fill, which keeps 2 um away from its edge.

Only the TopMetal1 and TopMetal2 supply stripes and the TopVia2 cuts between
them cross it. In run 19's GDS the only other shapes inside are 0.16 um of
NWell from the cells that end the rows at its west edge. The east and south
pads that face the square are supply pads, so no signal runs to the ring
next to it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Entered by
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 100 MHz, ``link_clk`` 50 MHz, ``spi_sclk`` up to 10 MHz
     - the bring-up sequence of the integration notes
   * - ``mbist``
     - 0
     - 0
     - as ``func``
     - an SPI write of ``CTRL.MBIST_START``, left by the chip when done
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` 25 MHz, ``link_clk`` and ``spi_sclk`` held at 0
     - the pins, with ``rst_n`` held at 1 and ``spi_cs_n`` at 0
   * - ``capture``
     - 1
     - 0
     - as ``shift``
     - the pins, with ``rst_n`` held still around each capture edge

With ``test_mode`` high the link and SPI clock trees take ``core_clk``
through their clock muxes, every reset synchronizer passes ``rst_n``
straight through, and the test muxes put the chain ends on ``ro_data``. The
package holds the constraints of each mode, with the tester budgets of the
test modes counted from the ``core_clk`` pin.

Scan chains
-----------

Every flop is a scan flop on one of 20 chains. Chain N starts at a link
input pad on the west side and ends on ``ro_data[N]`` on the east side. In
run 22 the chains hold 6,034 flops, 285 to 308 each, and chain 1 holds the
only lockup latch (``scan_lockup_0``), where it passes onto the SPI tree.

A pattern is shifted in with ``scan_en`` high, captured with one
``core_clk`` pulse at ``scan_en`` low, and shifted out while the next one is
shifted in. The scan inputs change after the rising edge of ``core_clk``.
A bit applied in cycle n appears on the chain's ``ro_data`` pin in cycle
n + L, where L is the chain length.

.. list-table:: Chains of run 22
   :header-rows: 1

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
   * - 0
     - ``link_data[3]``
     - ``ro_data[0]``
     - 307
   * - 1
     - ``link_frame[3]``
     - ``ro_data[1]``
     - 285
   * - 2
     - ``link_data[2]``
     - ``ro_data[2]``
     - 308
   * - 3
     - ``link_data[4]``
     - ``ro_data[3]``
     - 307
   * - 4
     - ``link_data[1]``
     - ``ro_data[4]``
     - 307
   * - 5
     - ``link_data[8]``
     - ``ro_data[5]``
     - 285
   * - 6
     - ``link_data[0]``
     - ``ro_data[6]``
     - 308
   * - 7
     - ``link_frame[0]``
     - ``ro_data[7]``
     - 307
   * - 8
     - ``link_data[9]``
     - ``ro_data[8]``
     - 307
   * - 9
     - ``link_data[6]``
     - ``ro_data[9]``
     - 307
   * - 10
     - ``link_data[12]``
     - ``ro_data[10]``
     - 307
   * - 11
     - ``link_data[10]``
     - ``ro_data[11]``
     - 307
   * - 12
     - ``link_data[5]``
     - ``ro_data[12]``
     - 307
   * - 13
     - ``link_frame[2]``
     - ``ro_data[13]``
     - 285
   * - 14
     - ``link_data[14]``
     - ``ro_data[14]``
     - 308
   * - 15
     - ``link_data[11]``
     - ``ro_data[15]``
     - 308
   * - 16
     - ``link_data[7]``
     - ``ro_data[16]``
     - 307
   * - 17
     - ``link_data[15]``
     - ``ro_data[17]``
     - 285
   * - 18
     - ``link_frame[1]``
     - ``ro_data[18]``
     - 307
   * - 19
     - ``link_data[13]``
     - ``ro_data[19]``
     - 285

The stage matches chain starts to scan-in pads by height, so the pairing and
the lengths change whenever the chains are stitched again. The package's
``scan_chains.txt`` and pad list are the reference for the tester.

MBIST
-----

MBIST runs March C- on all ten SRAM macros at once and is controlled through
the SPI port. A frame is 32 bits in SPI mode 0, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - ignored
   * - 15:0
     - write data, or read data on ``spi_miso``

We run it as follows, with ``spi_cs_n`` high for at least 200 ns between
frames:

1. After bring-up, wait until ``STATUS`` (0x04) bit 0 is low.
2. Write ``CTRL`` (0x01) with bit 2 set, frame 0x81000004. The datapath is
   held in reset and every window is cleared.
3. Read ``STATUS`` (frame 0x04000000) until bit 2 is set. The run takes
   about 10,300 core cycles (103 us at 100 MHz), with bit 1 high meanwhile.
4. Read bit 3 of ``STATUS``, and ``MBIST_FAIL`` (0x05, frame 0x05000000)
   for the failing macros.
5. Wait until ``STATUS`` bit 0 is low again, since the store initializes
   itself after the run.

.. list-table:: MBIST status
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``STATUS``
     - 1
     - MBIST running
   * - ``STATUS``
     - 2
     - MBIST done, set at the end of a run
   * - ``STATUS``
     - 3
     - MBIST failed, at least one fail flag set
   * - ``MBIST_FAIL``
     - 7:0
     - banks 0 to 7
   * - ``MBIST_FAIL``
     - 8
     - window table
   * - ``MBIST_FAIL``
     - 9
     - readout FIFO

A fail flag is sticky for its macro over the whole run. The done bit, the
failed bit and the flags are cleared when the next run starts and by
``rst_n``, and read 0 while a run is in progress. A write to ``CTRL`` during
a run is ignored, triggers that arrive meanwhile are dropped and counted, and
an event being sent when the run starts can end without its trailer.

Registers
---------

The register map, the SPI timing and the resets are specified in the
interface note (Bield-EVB interface, sections SPI register port, Registers
and Resets). The bring-up sequence and the board's part are in the
integration notes.

Known limitations
-----------------

Runs 22 and 25 passed sign-off, and ``signoff/pending`` is empty. These
limits of the checks remain, for both releases:

- Sign-off's DRC and LVS take the SRAM macros and the kit's I/O cells, bond
  pads and ring fillers as black boxes. DRC does not count 989 markers of
  the Pad.fR rules where a bond pad meets its I/O cell.
- Antenna ratios are not checked on the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut16mA``, whose LEF gives no gate area.
- The static drop leaves out the pads' own current, and IOVDD and IOVSS are
  not analysed. The switching of the 23 outputs on two IOVDD and two IOVSS
  pads has therefore not been looked at.
- The outputs are timed with a 5 pF board load, above the output pads'
  Liberty limit of 2.1 pF but inside their delay tables. Their slew at the
  pin is not judged.
- Equivalence and the comparison with the RTL hold with ``scan_en`` and
  ``test_mode`` low only. In the test modes the chains and eight random
  capture patterns are simulated on the timed final netlist, with the
  expected captures from the synthesized netlist. No ATPG tool served, so
  there are no deterministic patterns: our own fault simulation gives
  35.4 % stuck-at coverage for those eight patterns and 76.8 % for 1,024
  random ones (scan note, section Stuck-at coverage).
- The memory-fault run on the final netlist is zero-delay, because
  Verilator takes no SDF and Icarus has no ``bind``.
- Power comes from activity without cell delays, so glitch power is left
  out.
