Run 16: global-route overflow beside the middle banks
=====================================================

The RTL of run 14 met timing after the clock tree, but its global route ended
with an overflow of 3,787 after 50 congestion iterations. The congestion
report held 3,613 GCells. We binned them by place:

.. list-table::
   :header-rows: 1

   * - Where
     - GCells
   * - over bank 5
     - 1,785
   * - over bank 6
     - 1,326
   * - over banks 1 and 2
     - 348
   * - outside the macros
     - 154

Almost all of them had a capacity of 0 with a usage of 1. The banks block
Metal1 to Metal4, and the Metal5 straps over them leave no upright track, so a
route over a bank is an overflow at once. The nets on them led to the strip of
about 215 um between the east column and the core edge, where global placement
had put 1,107 cells, 297 of them flops of ``trig_match.queue_slot``, and to a
matching strip on the west side with 847 cells of the link receivers. That
strip is reached only through the pin channels and over the banks, which the
placer's congestion model did not see.

Fix
---

The macro stage now puts soft placement blockages over both strips beside
banks 1, 2, 5 and 6, and over the 40 um back gaps between the bank pairs.
Global placement keeps out of them, while repair and hold buffers may still be
legalized there. Nothing else changed in the placement. The strips carry only
wires now, and the pads on the east and west sides reach the spine through the
channels or on Metal5 over the banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
   * - Cells in the east strip (y 1096 to 1811 um), after placement
     - 1,107
     - 12
   * - Cells in the west strip
     - 847
     - 8
   * - Overflow after 50 iterations
     - 3,787
     - 6
   * - Metal2 / Metal3 usage
     - 
     - 30.1 % / 28.7 %
   * - Total wire length (um)
     - 
     - 7,290,813

The six remaining GCells have one track too many each, five in the mouths of
the channel between banks 6 and 7 and one in the back gap over bank 6. The
route stage now lets global routing finish with such a residue
(``-allow_congestion``) and leaves it to the detailed router.

Also in this run
----------------

- The test clock muxes were moved beside the core clock pad, and after the
  tree they take ``core_clk`` from the pad instead of a leaf of the core tree.
  In capture and shift the link and SPI trees no longer start after a whole
  core tree.
- A ``held`` stage repairs hold in capture and then in shift, one mode a
  session. Before repair, capture missed hold on 393 endpoints (-1.28 ns, SPI
  tree about 2 ns early against the core register tree) and shift on 465
  (-1.05 ns, scan hops into the bank read-data flops behind the gated bank
  trees). 367 and 743 hold buffers cleared both.
- Spare flops are kept off the clock while the trees are built, and then
  join the nearest leaf net with room. No spare group is placed where no logic
  cell lies within 200 um (87 groups, 1.19 % of the standard cells).

Not checked in this run: detailed routing; its result is in run 17.
