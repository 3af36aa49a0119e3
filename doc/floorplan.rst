Bield-EVB floorplan
===================

Bield-EVB is placed flat with its pad ring. The core is a square of 2431 um
that holds the ten SRAM macros in a fixed array and about 30,000 standard
cells around them. The flow scripts in ``flow/`` build it stage by stage, and
``scripts/check_floorplan.tcl`` holds the placed database to the rules below.

Die and core
------------

The die size follows from the core and the ring around it. On each side we
need 140 um for the 70 um bond pad and the 70 um seal-ring offset, a pad row
of 180 um, and a gap of 20 um that carries the core supply ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - Core
     - 2431 x 2431
     - snapped to the site grid: origin (340.32, 340.20), 2430.24 x 2430.54
   * - Core offset
     - 340
     - 140 + 180 + 20
   * - Die
     - 3111 x 3111
     - 2431 + 2 x 340
   * - Pad row between corners
     - 2471
     - 3111 - 2 x (140 + 180)
   * - Widest side (east)
     - 2240
     - 28 pads of 80 um, leaving 231 um for fillers

The outline was fixed at RTL freeze. Standard cells took 714,151 um2 at
placement and the macros take 2,358,486 um2, so the 52 % target gives a core
of 2431 um and a die of 3111 um. The macros take 40 % of that core. The own
utilization check reports 52 % at placement on this outline (probe 21).

Pad ring
--------

The ring has 90 pads: 74 signal pads, 6 VDD, 6 VSS, 2 IOVDD and 2 IOVSS.
Each side spreads its pads evenly between the corners, so every pair of pads
is separated by an I/O filler (the kit's supply pads break its rules where
they abut another pad). The pitch is 107.4 um on the west and north sides,
88.3 um on the east side and 154.4 um on the south side. Every pad gets a
``bondpad_70x70`` 70 um outside it.

The link pads run clockwise. Links 0 to 3 go up the west side and links 4 to
7 continue left to right along the north side, so links 3 and 4 meet at the
north-west corner, next to the link receivers. Within a link the four data
bits come first and the frame bit last. The core supply pads sit between
links so that every side feeds the ring at two or three points.

.. list-table:: West side, bottom to top
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 5
     - link 0: ``link_data[0]`` to ``link_data[3]``, ``link_frame[0]``
   * - 6
     - ``pad_vdd_w0``
   * - 7 to 11
     - link 1
   * - 12
     - ``pad_vss_w0``
   * - 13 to 17
     - link 2
   * - 18
     - ``pad_vdd_w1``
   * - 19 to 23
     - link 3

.. list-table:: North side, left to right
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 5
     - link 4: ``link_data[16]`` to ``link_data[19]``, ``link_frame[4]``
   * - 6
     - ``pad_vss_n0``
   * - 7 to 11
     - link 5
   * - 12
     - ``pad_vdd_n0``
   * - 13 to 17
     - link 6
   * - 18
     - ``pad_vss_n1``
   * - 19 to 23
     - link 7

The east side carries the readout. Its lowest 250 um face the keep-out, where
no signal may be routed, so the three pads there are supplies. ``ro_clk`` and
``ro_valid`` sit in the middle of the data bus, flanked by the I/O supply
pads, so that the forwarded clock sees the same pad and package path as the
data bits around it.

.. list-table:: East side, bottom to top
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 3
     - ``pad_vss_e0``, ``pad_vdd_e0``, ``pad_iovss_e0``
   * - 4
     - ``ro_ready``
   * - 5 to 14
     - ``ro_data[0]`` to ``ro_data[9]``
   * - 15, 16
     - ``ro_clk``, ``ro_valid``
   * - 17
     - ``pad_iovdd_e0``
   * - 18 to 22
     - ``ro_data[10]`` to ``ro_data[14]``
   * - 23
     - ``pad_vdd_e1``
   * - 24 to 28
     - ``ro_data[15]`` to ``ro_data[19]``

The south side holds the SPI port at its west end, the clocks near the middle
of the core so that both trees start from the centre line, and the link-side
inputs ``trigger`` and ``ts_reset`` next to ``link_clk``. The two pads at the
east end face the keep-out and are supplies.

.. list-table:: South side, left to right
   :header-rows: 1

   * - Position
     - Pads
   * - 1 to 4
     - ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``
   * - 5
     - ``pad_vdd_s0``
   * - 6, 7
     - ``rst_n``, ``test_mode``
   * - 8, 9
     - ``link_clk``, ``core_clk``
   * - 10
     - ``pad_vss_s0``
   * - 11
     - ``scan_en``
   * - 12
     - ``pad_iovdd_s0``
   * - 13, 14
     - ``trigger``, ``ts_reset``
   * - 15, 16
     - ``pad_iovss_s0``, ``pad_vss_s1``

Macro placement
---------------

Every SRAM pin lies on the bottom edge of the macro in R0, with address and
control near the middle and the data bits spread over the whole edge. The
banks are therefore stacked in pairs that face each other across a pin
channel. In each pair the upper bank is R0 (pins down) and the lower bank is
MX (pins up). The read-data registers sit in the channel, right at the
``A_DOUT`` pins, since the slow-corner clock-to-output leaves little of the
period.

The hot loop is the next-pointer walk. A bank's read data is registered in
its channel, then decoded, corrected and selected in the spine between the
columns, which issues the next address back to a channel. We keep both
columns against a central spine of 400 um, so the longest leg from a channel
mouth to the spine is the width of one bank (784 um) and no leg crosses the
other column.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left corner (um)
     - Reason
   * - ``bank0``, ``bank2``
     - MX
     - (571.20, 638.82), (571.20, 1474.20)
     - west column, lower bank of each pair
   * - ``bank1``, ``bank3``
     - R0
     - (571.20, 1096.20), (571.20, 1927.80)
     - west column, upper bank of each pair
   * - ``bank4``, ``bank6``
     - MX
     - (1755.36, 638.82), (1755.36, 1474.20)
     - east column, lower bank of each pair
   * - ``bank5``, ``bank7``
     - R0
     - (1755.36, 1096.20), (1755.36, 1927.80)
     - east column, upper bank of each pair
   * - ``win_table``
     - R0
     - (1203.84, 2574.18)
     - across the top of the spine, pins down into it, as high as ``ro_fifo``
   * - ``ro_fifo``
     - R0
     - (2025.12, 2491.02)
     - north-east corner, pins down toward the output stage at the east pads

The sizes behind these positions are:

- spine 400 um, centred on the core, so each column keeps 231 um to the
  core edge for the link wires and the west and east logic;
- south band 300 um below the array, which holds the keep-out (250 um), the
  clock muxes beside the ``core_clk`` pad, the reset synchronizers and the SPI
  slave;
- pin channel 120 um between the banks of a pair. Each channel carries two
  banks' data buses to the spine and holds 128 read-data registers. Each
  register starts beside its own ``A_DOUT`` pin, in two rows at its bank's
  edge of the channel, with the bank's read gate at the middle, and is held
  there while the rest is placed. In run 19 the placer had spread them over
  up to 1.7 mm, which made the gated trees deep and the ``A_DOUT`` loads
  exceed the SRAM's 64 fF. A 40 um
  halo on each macro (80 um channels) is the least that routed in this kit;
- 40 um between the back edges of the two pairs, which carry no pins;
- ``win_table`` and ``ro_fifo`` 60 um inside the north core edge, and
  ``ro_fifo`` 60 um inside the east edge, which leaves room for the north
  link wires to run along the edge around the macros. The band of about
  275 um between the array and the table carries the wires from the spine to
  the logic north of the banks. With the table 80 um above the array, that
  band was too narrow and global routing detoured those wires by millimetres
  (run 17).

Every macro is placed on the site grid (0.48 x 3.78 um), which is also on
the 5 nm manufacturing grid, and is fixed. The rows are cut 5 um around each
macro.

The strips between the core edge and the middle banks of each column (banks
1, 2, 5 and 6) and the slivers north of ``win_table`` and ``ro_fifo`` and
east of ``ro_fifo`` carry soft placement blockages. A strip there can only be left through a pin channel or over the
banks, which leave no upright track at all, so logic placed in it overflowed
global routing over banks 5 and 6 (run 16). Repair and hold buffers may
still be legalized in the soft-blocked areas. The back gaps between the pairs
have no rows and a hard blockage, since a repair buffer there in run 19 drove
bank 5's ``A_DIN`` round the bank at 1.19 ns of slew (at most 0.595 ns).

Keep-out
--------

The 250 x 250 um square at the south-east corner of the core, from
(2489.84, 340.20) to (2739.84, 590.20), is left to the process-monitor ring
oscillators. It has a hard placement blockage and routing blockages on Metal1
to Metal5, and the rows that cross it end at its west edge, so no Metal1 rail
enters it either. Only the TopMetal1 and TopMetal2 supply stripes pass over
it. The east and south pads that face it are supply pads.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width, pitch (um)
   * - Core ring
     - TopMetal1, TopMetal2
     - 8 per net, 2 apart, 1 from the core edge
   * - Vertical stripes
     - TopMetal1
     - 4, 75.6
   * - Horizontal stripes
     - TopMetal2
     - 4, 75.6
   * - Rails
     - Metal1
     - 0.44, on every row
   * - SRAM straps
     - Metal5
     - 2, 20 per net, over every macro

The ring fills the 20 um gap (1 + 8 + 2 + 8 = 19 um) and is joined to the pad
ring, which carries VDD and VSS from the six VDD and six VSS pads. The two
IOVDD and two IOVSS pads feed only the I/O supply rails inside the pad ring.
The stripe pitch is 20 rows. The SRAM supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) run upright on Metal4, and the Metal5 straps cross them. The
``VDD!`` pins next to the pin edge are only 38.8 um long in a bank, so the
straps are 20 um apart per net to land at least one VDD strap on them. The
straps are tied up to the TopMetal1 stripes.

Routing layers
--------------

Signals use Metal2 to Metal5, with Metal1 for cell pins. Tracks on Metal1 to
Metal5 follow the cells' grid of 0.48 um (x) and 0.42 um (y). TopMetal1 and
TopMetal2 carry supplies only. The macros block Metal1 to Metal4, so only
Metal5 passes over them, and the SRAM straps take a fifth of its tracks there.
The channels and the spine carry the bank buses on Metal2 to Metal4.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database. It fails on a die or core of the wrong size, a utilization outside
40 to 65 %, a cell or row in the keep-out or a gap in its blockages, a pad on
the wrong side, a bank pair that does not face its channel (or a channel
under 80 um), ``win_table`` or ``ro_fifo`` out of place or rotated, a flop
without scan, and a signal layer above Metal5. ``make check-floorplan-fault``
moves a bank into the keep-out and expects the check to fail.
