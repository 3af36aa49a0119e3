Bield-EVB releases
==================

Release 1.2
-----------

Release 1.2 is the RTL of release 1.1.1 with three defects mended and the
scan-data timing exception narrowed (design review, Release 1.2, F1 to F4),
laid out anew from synthesis on the frozen floorplan. ``LINK_MASK`` at 0x19
and ``ID`` 0xB1E2 are in the RTL, so its eight flops are ordinary scan flops
on the chains. It replaces release 1.1.1.

Run
~~~

- ``make final THREADS=8`` in a clean clone of fc19627 with an empty build
  folder (100 minutes to the merged GDS), then ``make signoff THREADS=8`` on
  491a9bb with every stage kept; its sign-off failed on a crossing entry, one
  macro output's capacitance and two clock pins' slew.
- ``make signoff THREADS=8`` on 733d560 in a copy of that build folder: every
  stage up to the last ECO round kept, the new pin repairs, the finish stage
  and the GDS run, then the own checks and the sign-off with ``--record``.
  ``make annotated-bench`` ran again on 184e333 after the bench was made to
  build in Icarus.
- ``make release`` and ``signoff run signoff/bield.toml --release`` in the
  same clone (see Verdicts).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff`` on 733d560
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record (the run wrote 27 figures to
       ``runs/signoff.csv``)
   * - ``signoff run signoff/bield.toml --release`` on 184e333
     - started, not finished: its DRC was still running when the work
       landed, so there is no verdict with the release bars
   * - ``signoff run signoff/bield.toml --only lock``, in the project checkout
     - lock 2 of 2 items passed

Figures
~~~~~~~

From the sign-off report of ``make signoff`` on 733d560: setup +0.085 ns
(func and mbist, slow), hold +0.031 ns (shift, fast), clock-pin slew 89 ps
at typical, port skew 0.51 ns (func) and 0.68 ns (test modes), IR drop
0.51 % at 86.4 mW (MBIST load 0.46 % at 59.2 mW), DRC 0 markers, LVS 26 of
26, antenna 0, 31,472 logic cells, die 9,678,321 um2. The run record
(``runs/27-release-1.2.rst``) has the rest.

Package
~~~~~~~

``build/release/`` of run 27, 556 MB. ``SHA256SUMS``:

.. code-block:: text

   b54502b2e39b4e17e5c561938614df3447a7b2c8dc02e6c50225a6ca9eb29706  bield_top.def
   8550bdf4eb7e3ea8864ff39ba56b9a10e393b23d10587ea5d8e515d8a3eec89e  bield_top.gds
   ee832f3aada8968ee4b8f4e6026adb6472234bf1f5c69a4d8dc7e0b07bb43e50  bield_top.lef
   339a5bd9b622da4ca3a8c912bbae760404b926c3846435585fa791217505fc3e  bield_top.odb
   0615e3b7958dab93e7022c571fdf0a01cee0b9fc080f767971ca560c63b28ebb  bield_top.v
   905f220c3d9e7ec08360f9cc699df75cd31041d36d07147cc7c292741ab7e7e2  bield_top_capture.sdc
   c126675934e1a1c184c916eeaf75a6b66203cd4c10843850537bc54927626b36  bield_top_fast.lib
   9b975d7dda32e842302026ff64ee692533deb07fa5c13c821dbb15b6a2e21d86  bield_top_fast.spef
   b5f2b7b5a686f6ecf434a1cb796e8541d96527f5ceb5fd6518fc17906d7db4b6  bield_top_func.sdc
   6f38315c9c56c593a80f049dab8d7b7a3d689a68c497d2d65412140b0c76e544  bield_top_mbist.sdc
   b5a9d9ebfbbe79ce0a385ebbd3109cb6eb8025b861a757d3f6fdb67b4837f150  bield_top_physical.v
   43a02f31f8919e920ce3c7e38ac6c43e9ec2b1fcc2ad82c181411ac63c67c015  bield_top_shift.sdc
   a49cd58f97835ffcc267e1b7baa654f522c030b0f9a89eaf37e4a718d1cd17d1  bield_top_slow.lib
   85355d931ba0045c8849eb4ac07feaa227b35dd490de38c57791854f0fb3b5d4  bield_top_slow.spef
   e89b983e49c31c861826bcfff1b1852ad2ae2e775b72b2e9ded766c3528a3efa  bield_top_typ.lib
   c4f7113a8b6c29bd2ec01b2c1dc327e4b3b176c246d986b7c60dbb4c40ae99ee  bield_top_typ.spef
   ef6e653ce5b1eb9d68300288e5e6acd809d15c818953a1cbe693e6d21631be15  pad_list.csv
   06a11e0061cf4dc6f068aa07e780ea38070d1fe054a69369f41964232098fbf0  scan_chains.txt
   f0bf5824102ae0b2ba16a5915c79ef44c8fd4d26e4c01ef996b33b2be825f12a  signoff_report.json

The final database's SHA-256 is ``339a5bd9...``, the start of the next
change (hand-off note, Starting a change).

Release 1.1.1
-------------

Release 1.1.1 is superseded by release 1.2 (three defects at its pins, design
review, Release 1.2).

Release 1.1.1 is release 1.0 with ECO 1 on the metal layers: the register
``LINK_MASK`` at 0x19 and ``ID`` reading 0xB1E2 (the interface note gives
both). It is built on release 1.0's own final database, run 22's
(SHA-256 ``10b02f5c...``), which run 26 rebuilt byte for byte; 142 spare
cells carry the change, and every base layer, the outline, the pads, the
pins and the clock tree are release 1.0's. It replaces release 1.1, which
made the same change on a rebuild of release 1.0 whose base layers were not
release 1.0's. Its database is run 24's ECO database, byte for byte
(``dbc93033...``).

Run
~~~

- ``make signoff THREADS=8`` in a clean clone with an empty build folder,
  first on ff63a25, which rebuilt release 1.0 to its GDS (82 minutes) and
  was stopped after ``make rebuild-compare`` had failed on the SPEF's
  ``*DATE`` line and the GDS's time stamps alone; then, on 0e234c0 (the
  comparison leaves out the tools' time stamps; no flow input changed), in
  the same build folder, where all 18 flow targets, synthesis to the GDS, were kept and the own
  checks, ECO 1 and both sign-offs ran (94 minutes). The release commit
  is 0e234c0; the next commit, 9c85e7b, adds only the figures that the run
  recorded in ``runs/signoff.csv``.
- ``make release-eco1`` in the same clone and build folder, on 9c85e7b.
- ``signoff run signoff/bield_eco1.toml --release -j 8 --out
  build/signoff-release-eco1`` there, beside ``signoff run
  signoff/bield.toml --release -j 6 --out build/signoff-release`` on the
  rebuilt release 1.0.
- ``make release-1.0-database RELEASE10_PACKAGE=build/release-1.0`` on a
  copy of run 22's package (Release 1.0, Package).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, ECO level
     - SIGNOFF PASS, 29 passed; not applicable: lock, rebuilt, levels,
       faults, record
   * - ``make signoff``, release 1.0 rebuilt
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record
   * - ``signoff run signoff/bield_eco1.toml --release``
     - SIGNOFF PASS, 30 passed with the release bars; record 29 of 29
       figures compared; not applicable: lock, rebuilt, levels, faults
   * - ``signoff run signoff/bield.toml --release``, release 1.0 rebuilt
     - SIGNOFF PASS, 29 passed with the release bars; record 29 of 29;
       not applicable: lock, frozen, rebuilt, levels, faults
   * - ``signoff run --only lock``, in the project checkout on 9c85e7b
     - lock 2 of 2 items passed (``bield``), 1 of 1 (``bield-eco1``)

Figures
~~~~~~~

The ECO against release 1.0, each from the sign-off report of its run
(``scripts/report_figures.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (run 22)
     - Release 1.0 rebuilt (run 26)
     - Release 1.1.1 (run 26)
   * - setup slack, every mode and corner
     - not negative
     - +0.077 ns
     - +0.077 ns
     - +0.071 ns (``func``, ``mbist``, slow)
   * - hold slack, every mode and corner
     - not negative
     - +0.029 ns
     - +0.029 ns
     - +0.016 ns (``shift``, fast)
   * - worst setup / hold by mode: ``func``, ``mbist``
     - 
     - +0.077 / +0.078 ns
     - +0.077 / +0.078 ns
     - +0.071 / +0.078 ns
   * - worst setup / hold by mode: ``shift``
     - 
     - +4.013 / +0.029 ns
     - +4.013 / +0.029 ns
     - +4.010 / +0.016 ns
   * - worst setup / hold by mode: ``capture``
     - 
     - +4.013 / +0.078 ns
     - +4.013 / +0.078 ns
     - +4.010 / +0.078 ns
   * - power, static IR drop (workload)
     - drop 1.6 %
     - 87.7 mW, 0.53 %
     - 87.7 mW, 0.53 %
     - 87.7 mW, 0.54 %
   * - MBIST load, IR drop
     - drop 1.6 %
     - 59.8 mW, 0.49 %
     - 59.8 mW, 0.49 %
     - 59.9 mW, 0.49 %
   * - cell area
     - 
     - 915,773 um2
     - 915,773 um2
     - 915,773 um2 (no cell added, moved, resized or removed)
   * - wire length, vias
     - 
     - 4,911,947 um; 358,152
     - the same
     - 4,969,523 um; 359,386
   * - spare cells used, left
     - 
     - 0, 588
     - 0, 588
     - 142 in 45 groups, 446
   * - nets whose wires differ from release 1.0's
     - 
     - 
     - 0
     - 265 (237 touched by the ECO stage)
   * - DRC, LVS, antenna
     - clean
     - clean, 26 of 26, clean
     - clean, 26 of 26, clean
     - clean, 26 of 26, clean
   * - frozen against release 1.0's own database
     - every item
     - 
     - 
     - 11 of 11
   * - sustained readout, hits lost
     - 333 per 1000 cycles; 0
     - 386; 0
     - 386; 0
     - 386; 0
   * - coverage, mutants
     - 90 %; 26 of 30, 14 of 20
     - 98.7 %, 98.1 %; 26 of 30, 19 of 20
     - as run 22
     - 98.7 %, 98.2 %; 26 of 30, 19 of 20
   * - MBIST and scan on the timed final netlist
     - pass at slow and fast
     - pass; 0 of 46,000 capture bits differ
     - pass; 0 of 46,000
     - pass; 0 of 46,000
   * - database
     - 
     - ``10b02f5c...``
     - ``10b02f5c...``
     - ``dbc93033...`` (run 24's, byte for byte)

Package
~~~~~~~

``build/release-eco1/`` holds 562 MB. It carries the final database
(``bield_top.odb``) and its DEF (``bield_top.def``), the start of a next
change. The pad list, the scan chain list and the LEF are release 1.0's
files. Its ``SHA256SUMS``:

.. code-block:: text

   d959f3cfa2e98471880708bde31c742dc7dad40326b5106800e1675374adc9f0  bield_top.def
   6b3c3c7db28c64f46ca4589119fa886583d2f39e062cf92d15fa137593db6b13  bield_top.gds
   ee832f3aada8968ee4b8f4e6026adb6472234bf1f5c69a4d8dc7e0b07bb43e50  bield_top.lef
   dbc93033c0da50c7f8fb0b7c8b3414c1022090410cceb9a5309cf65f246ba893  bield_top.odb
   9ed8ffce67feb4cef720a603e24e4eba807d442dd81378607805f8459cd550b3  bield_top.v
   5e69038cb9d4f5e62337e6f033a92f7b18187a12819a993135bd3075ecb1a910  bield_top_capture.sdc
   d13e84cd6291322deced7b70124db9834336587c903d70f35cd860ba77eecd45  bield_top_fast.lib
   5f0053781737cf54c7061e7ef3b8ce31368a38359965559ef60e68442a6407bd  bield_top_fast.spef
   c4cb6ef4ab67c07a5bdbbdcb26eaaafad8ffeb7f6d456fa824c8bdbfd170a974  bield_top_func.sdc
   92a2e1b36d594476f1fe7e5f00fd56760bbe53c180517e36fb1a768291f1cffa  bield_top_mbist.sdc
   5668e938cbdc9f7de565fda4ab1835afed5c42be79b19ddb349dba84abc5496d  bield_top_physical.v
   8af5d88f534eef1c28b6a49899777e8880e9a436e922ecad5ecea305f54e8037  bield_top_shift.sdc
   35fb0c275860d33f4d59d9f0da838a19511de58b555fdc40feda7dcdb22176e0  bield_top_slow.lib
   bca9eefcbddac8b5c653d00a3ec3dd47653f854ae745c8f847e009c3b67389ea  bield_top_slow.spef
   eca72085477f2a49d543724dd9830e50da0abdb8a630267611bf5ca2c15c1abf  bield_top_typ.lib
   709133695fc355b48f42866ddadf54d51b171169c4c0426542841e25d4aa1a7f  bield_top_typ.spef
   e61fa8980e1c0d6aff18fdf70a5237e5958cf2f1f097bfe5e0f980930660da01  pad_list.csv
   d89d7c2ceabf60d962653e0759f9c0872a7a3529344125443ebaa04a42be753d  scan_chains.txt
   e7764858a678ecaafaa10fcc0c3b4c79a07edb5205f47b04775dec076a475b5e  signoff_report.json

The database and GDS digests equal the ones that the ECO level's sign-off
reports list for ``build/eco1/final.odb`` and ``build/eco1/final.gds``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0, and:

- The eight ``LINK_MASK`` flops are off the scan chains, because the
  spare flop's scan mux serves as the register's write enable. They are
  reset by ``rst_n`` and written by SPI; scan can neither load nor unload
  them.
- The hold slack of their data in ``shift`` at the fast corner is
  +0.016 ns, the smallest of the chip.
- The ECO takes 142 of the 588 spare cells; 446 remain, and the farthest
  standard cell lies 774 um from a spare group that the ECO left untouched.

Rebuilding
~~~~~~~~~~

From a clean checkout of 0e234c0 or later, with ``build/`` empty or a link to
an empty folder::

  make signoff THREADS=8
  make release-eco1
  signoff run signoff/bield_eco1.toml --release --out build/signoff-release-eco1

``make signoff`` builds ECO 1 only when the rebuilt final database carries
release 1.0's digest. On a machine where it does not, the ECO starts from
release 1.0's package: ``make eco1 RELEASE10_DB=PACKAGE/bield_top.odb
RELEASE10_CHAINS=PACKAGE/scan_chains.txt`` (hand-off note, Starting a
change).

Release 1.1 (withdrawn)
-----------------------

Release 1.1 is withdrawn and replaced by release 1.1.1: it was built on run
25's rebuild of release 1.0 (final database ``e428718e...``), whose clock
tree stage had left three cells in another orientation and whose repair
cells then differed, not on release 1.0's own database (``10b02f5c...``),
so its base layers are not release 1.0's and its frozen table compared it
with the rebuild. Its package must not go to a fab or serve as the start
of a change. The record below is kept as it was made.

Release 1.1 is release 1.0 with ECO 1 on the metal layers: the register
``LINK_MASK`` at 0x19 and ``ID`` reading 0xB1E2 (the interface note gives
both). It is the ECO database of run 25, made in one ``make signoff`` from an
empty build folder, which rebuilt release 1.0, built the ECO on the rebuilt
database and signed off both levels. Every base layer, the outline, the
pads, the pins and the clock tree are those of the rebuilt release 1.0;
142 spare cells carry the change.

Run
~~~

- ``make signoff THREADS=8`` in a clean clone of e77e040 with an empty build
  folder (147 minutes, exit status 0). The release commit is e77e040; the
  next commit, 6bf2808, adds only the figures that the run recorded in
  ``runs/signoff.csv``.
- ``make release-eco1`` in the same clone and build folder, on 6bf2808.
- ``signoff run signoff/bield_eco1.toml --release -j 8 --out
  build/signoff-release-eco1`` there, beside ``signoff run
  signoff/bield.toml --release -j 6 --out build/signoff-release`` on the
  rebuilt release 1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, ECO level
     - SIGNOFF PASS, 29 passed; not applicable: lock, rebuilt, levels,
       faults, record
   * - ``make signoff``, release 1.0 rebuilt
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record
   * - ``signoff run signoff/bield_eco1.toml --release``
     - SIGNOFF PASS, 30 passed with the release bars; record 29 of 29 figures compared; not applicable: lock, rebuilt, levels, faults
   * - ``signoff run signoff/bield.toml --release``, release 1.0 rebuilt
     - SIGNOFF PASS, 29 passed with the release bars; record 29 of 29; not applicable: lock, frozen, rebuilt, levels, faults
   * - ``signoff run --only lock``, in the project checkout on 6bf2808
     - lock 2 of 2 items passed (``bield``), 1 of 1 (``bield-eco1``)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (run 22)
     - Release 1.0 rebuilt (run 25)
     - Release 1.1 (run 25)
   * - setup slack, every mode and corner
     - not negative
     - +0.077 ns
     - +0.096 ns
     - +0.093 ns (``func``, ``mbist``, slow)
   * - hold slack, every mode and corner
     - not negative
     - +0.029 ns
     - +0.024 ns
     - +0.020 ns (``shift``, fast)
   * - clock-pin slew at typical, port skew
     - 150 ps; 0.5 ns func, 1.2 ns test
     - 97 ps; 0.95 ns
     - 96 ps; 0.94 ns
     - 96 ps; 0.94 ns
   * - power, static IR drop (workload)
     - drop 1.6 %
     - 87.7 mW, 0.53 %
     - 87.7 mW, 0.54 %
     - 87.7 mW, 0.54 %
   * - MBIST load, IR drop
     - drop 1.6 %
     - 59.8 mW, 0.49 %
     - 59.8 mW, 0.49 %
     - 59.8 mW, 0.49 %
   * - cell area
     - 
     - 915,773 um2
     - 915,958 um2
     - 915,958 um2 (no cell added, moved, resized or removed)
   * - spare cells used, left
     - 
     - 0, 588
     - 0, 588
     - 142 in 45 groups, 446
   * - nets whose wires differ from release 1.0's
     - 
     - 
     - 
     - 273 (237 touched by the ECO stage)
   * - DRC, LVS, antenna
     - clean
     - clean, 26 of 26, clean
     - clean, 26 of 26, clean
     - clean, 26 of 26, clean
   * - frozen against release 1.0
     - every item
     - 
     - 
     - 11 of 11
   * - sustained readout, hits lost
     - 333 per 1000 cycles; 0
     - 386; 0
     - 386; 0
     - 386; 0
   * - coverage, mutants
     - 90 %; 26 of 30, 14 of 20
     - 98.7 %, 98.1 %; 26 of 30, 19 of 20
     - as run 22
     - 98.7 %, 98.2 %; 26 of 30, 19 of 20
   * - MBIST and scan on the timed final netlist
     - pass at slow and fast
     - pass; 0 of 46,000 capture bits differ
     - pass; 0 of 46,000
     - pass; 0 of 46,000

Package
~~~~~~~

``build/release-eco1/`` holds 316 MB. The pad list, the scan chain list and
the LEF are release 1.0's files. Its ``SHA256SUMS``:

.. code-block:: text

   83c31c1ec73ac9930dafcf5b1ea6d121d89359d54f344b6ae6216d676c6f9109  bield_top.gds
   ee832f3aada8968ee4b8f4e6026adb6472234bf1f5c69a4d8dc7e0b07bb43e50  bield_top.lef
   b13098e709d56994684c6b4f3400093cbdd7e8d12b9618ba3c3f072dfe97e4dd  bield_top.v
   1b30f4666b39ad2a53cd7aa7bb0bf9f35132da1cc2e3e3a7672a27e55aee8fcf  bield_top_capture.sdc
   0e8091f7dff79eccf7f2805781141c98fd1d181dd915e937b4c8031440216508  bield_top_fast.lib
   e862b519910aef729cefb4458bc1b9e652728d663c84c33b95ac2ce1ec51dd7a  bield_top_fast.spef
   c69351c654160425875fe08f8672fa9a2d4308392092d9b73cef361326668829  bield_top_func.sdc
   9382e9ff3f6693c13ba8ae99c0665d8a68119793a65d599416ef7164e6f732e9  bield_top_mbist.sdc
   43e37432059cbf701fe005f43b4cd9e3766a6457f86c627d22d361bf61d2d3f5  bield_top_physical.v
   8bdf31cd864ba1b33da063e6a880c83a32b2172620b9b7a4bfe669a183662163  bield_top_shift.sdc
   4ab5e7ab69260ea4c64d00012cb9c4e5fb4429c2ebd16da3a0711e6ca802796e  bield_top_slow.lib
   16e1b48affe94e400c69a654bddc683d6312c55d0a196ff14c739cc098f127cc  bield_top_slow.spef
   4fbac03a3496d18d9a4804025ef892e73a9b415148afae84ba3af46925dfe39e  bield_top_typ.lib
   d0ae6ee5a604efc14938527e8676433f393dd9ae78221fcbbe79abcf60962e41  bield_top_typ.spef
   e61fa8980e1c0d6aff18fdf70a5237e5958cf2f1f097bfe5e0f980930660da01  pad_list.csv
   d89d7c2ceabf60d962653e0759f9c0872a7a3529344125443ebaa04a42be753d  scan_chains.txt
   2f135533b42975199ec21f2eba1a615698fc03cd76e11c984ef4ec95148b2c79  signoff_report.json

The GDS digest equals the one that the ECO level's sign-off reports list for
``build/eco1/final.gds``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0, and:

- The eight ``LINK_MASK`` flops are off the scan chains, because the
  spare flop's scan mux serves as the register's write enable. They are
  reset by ``rst_n`` and written by SPI; scan can neither load nor unload
  them.
- The hold slack of their data in ``shift`` at the fast corner is
  +0.020 ns, the smallest of the chip.
- The ECO takes 142 of the 588 spare cells; 446 remain, and the farthest
  standard cell lies 774 um from a spare group that the ECO left untouched.

Rebuilding
~~~~~~~~~~

Release 1.1 is not rebuilt: from 0e234c0 on, ``make signoff`` builds ECO 1
only on release 1.0's own database, which gives release 1.1.1.

Release 1.0
-----------

Release 1.0 is the chip of run 22: the event builder with its eight link
inputs, the banked linked-list hit store, triggered readout, SPI, MBIST and
full scan, taken flat with its 90-pad ring to a merged GDS in IHP SG13G2 on
the 3,111 um die. Sign-off passed with and without the release bars.

Run
~~~

- ``make signoff THREADS=8`` in a clean clone with an empty build folder,
  first on commit ff0098d, moved to 7b3dbbc before its checks, and started
  again on 12a645e in the same folder once run 21's pending rows were
  removed. Every flow stage was built once, from synthesis to the GDS, and
  kept in the second pass because the content of its inputs was unchanged.
  The release commit is 12a645e, whose flow inputs equal those of the
  first pass. The run record (runs, run 22) gives the details.
- ``make release`` on the same build folder, after the sign-off.
- ``signoff run signoff/bield.toml -j 6 --release --out
  build/signoff-release`` from a second clone of 12a645e on the same build
  folder, started beside the sign-off of ``make signoff`` rather than after
  it, to save an hour.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - SIGNOFF PASS, 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, rebuilt,
       levels, faults
   * - ``signoff run --only lock``, in the project checkout on 12a645e
     - lock 2 of 2 items passed

Both full runs read the lock as not applicable, because the clean clone has
no locked files beside it. The release run's DRC leaves out the kit's extra
rules for a design of over 10,000 cells; the DRC of ``make signoff`` ran
them and passed.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - setup slack, every mode and corner
     - not negative
     - +0.077 ns (``func``, ``mbist``, slow)
   * - hold slack, every mode and corner
     - not negative
     - +0.029 ns (``shift``, fast)
   * - clock-pin slew at typical, port skew
     - 150 ps; 0.5 ns func, 1.2 ns test
     - 97 ps; 0.95 ns
   * - power, static IR drop (workload)
     - drop 1.6 %
     - 87.7 mW, 0.53 %
   * - MBIST load, IR drop
     - drop 1.6 %
     - 59.8 mW, 0.49 %
   * - die area
     - 9,660,000 to 9,697,000 um2
     - 9,678,321 um2
   * - logic cells, utilization
     - about 30,000; 52 % at freeze
     - 31,633; 52.4 % placed, 55.0 % routed
   * - decap, spare cells
     - 3 %; about 1 %, 200 um
     - 3.10 %; 588 cells (1.19 %), 190 um
   * - DRC, LVS, antenna
     - clean
     - clean, 26 of 26, clean
   * - sustained readout, hits lost
     - 333 per 1000 cycles; 0
     - 386; 0
   * - coverage, mutants
     - 90 %; 26 of 30, 14 of 20
     - 98.7 % lines, 98.1 % branches; 26 of 30, 19 of 20
   * - MBIST and scan on the timed final netlist
     - pass at slow and fast
     - pass; 0 of 46,000 compared capture bits differ
   * - memory faults on the final netlist
     - the failing macro reported
     - 6 of 6
   * - stuck-at coverage of the capture cycle
     - measured
     - 35.4 % (8 patterns), 76.8 % (1,024 random)

Package
~~~~~~~

``build/release/`` holds 315 MB as run 22's ``make release`` wrote it. With
release 1.1.1 it gains the final database and its DEF, ``bield_top.odb``
(151.9 MB) and ``bield_top.def`` (75.3 MB), from run 26's rebuild by ``make
release-1.0-database``, which takes each file only with release 1.0's
recorded digest and keeps every other file and its line. Its
``SHA256SUMS``:

.. code-block:: text

   d73a7e3608c6c5704e581cbf9b5eaf70b02f55eecae41997aae94354e8f73b4b  bield_top.def
   a17244c48f0e44a3f44e42cf63f5b0c8e6ad88d4cc251708c117e1403eaea020  bield_top.gds
   ee832f3aada8968ee4b8f4e6026adb6472234bf1f5c69a4d8dc7e0b07bb43e50  bield_top.lef
   10b02f5c0656d8b24ccf4778d451d2401c8b0f6fb713e81ceeb1674860d28c23  bield_top.odb
   7dbe55e7815f7b835bb0df2431833ee0ce62dd5e5fcf2c428b345190fe4d3962  bield_top.v
   089f62da3fb637ec7e0a1ce5ccfa6a1406b164795c44717e5aa8276a9107b4bd  bield_top_capture.sdc
   98fb103ddda06fd994baefaa07643267d9f247e0de8f24e2e66359e2124183ac  bield_top_fast.lib
   ebebeef6c2c469418a70caa14d0424f84559edda1fed5618b42c2c49e2de56d0  bield_top_fast.spef
   88c349d3612781e8e5093b10923a7a827d5c93ec56e84ff800d1510aa01b9576  bield_top_func.sdc
   ca05757416f48d2386914b433276634100f1731e0837dbca79688bf2e337065c  bield_top_mbist.sdc
   7da20088866dd1b89ab24ece4e5c882b43e63466d817eaee50b0b65cb51a74fb  bield_top_physical.v
   40b93fdcaf5d4fd225a8c4371b74e56db9f5b67440838c0889d9873cfb07ede1  bield_top_shift.sdc
   d204f8a8df52860e2a6e0cf99e78ef5a2fd1376a9e507f035106ea11eea9a05f  bield_top_slow.lib
   72f32aeff1db755a51d9c031c4ed4838e9b566eec164981e3e815b9039eaf75a  bield_top_slow.spef
   9fab340acf1d8411db14c5d46cca7346edaf8f0dd1c17a82d6d0a9f0de783f11  bield_top_typ.lib
   35fd52f902786b7f4b8afc9aa7cd6172c274f1d792bc4ed07a4e22969d5ee3c0  bield_top_typ.spef
   e61fa8980e1c0d6aff18fdf70a5237e5958cf2f1f097bfe5e0f980930660da01  pad_list.csv
   d89d7c2ceabf60d962653e0759f9c0872a7a3529344125443ebaa04a42be753d  scan_chains.txt
   d8b172f76d19a97d5cce69360d4cc9b9093f863cd36af07a906851a29e94141a  signoff_report.json

The GDS digest equals the one that both sign-off reports list for
``build/bield/final.gds``. The pad list equals ``doc/pad_list.csv``.

Known limitations
~~~~~~~~~~~~~~~~~

The hand-off note lists them under Known limitations. In short, the SRAM
macros and the kit's I/O cells are black boxes to DRC and LVS, the pads'
own supplies are not analysed, the memory-fault run on the final netlist is
zero-delay, and there are no deterministic scan patterns.

Rebuilding
~~~~~~~~~~

From a clean checkout of 12a645e, with ``build/`` empty or a link to an
empty folder::

  make signoff THREADS=8
  make release
  signoff run signoff/bield.toml --release --out build/signoff-release

At a fixed thread count the placement of run 22 repeated run 21's to the
picosecond. Run 25 rebuilt release 1.0 from e77e040: its stages gave run
22's files byte for byte up to the spare cells, and differed from the clock
tree stage on (three cells flipped). From 0e234c0 on the clock tree stage
sets release 1.0's mirroring, and run 26's rebuild gave run 22's files from
synthesis to the final database and DEF byte for byte (``make
rebuild-compare``, 23 of 23); its GDS differs from the one above only in
the time stamps that run 22's merge wrote, and its SPEF files only in their
``*DATE`` line.
