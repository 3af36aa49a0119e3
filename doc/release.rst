Bield-EVB release 1.0
=====================

Release 1.0 is the chip of run 22: the event builder with its eight link
inputs, the banked linked-list hit store, triggered readout, SPI, MBIST and
full scan, taken flat with its 90-pad ring to a merged GDS in IHP SG13G2 on
the 3,111 um die. Sign-off passed with and without the release bars.

Run
---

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
-------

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
-------

``build/release/`` holds 315 MB. Its ``SHA256SUMS``:

.. code-block:: text

   a17244c48f0e44a3f44e42cf63f5b0c8e6ad88d4cc251708c117e1403eaea020  bield_top.gds
   ee832f3aada8968ee4b8f4e6026adb6472234bf1f5c69a4d8dc7e0b07bb43e50  bield_top.lef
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
-----------------

The hand-off note lists them under Known limitations. In short, the SRAM
macros and the kit's I/O cells are black boxes to DRC and LVS, the pads'
own supplies are not analysed, the memory-fault run on the final netlist is
zero-delay, and there are no deterministic scan patterns.

Rebuilding
----------

From a clean checkout of 12a645e, with ``build/`` empty or a link to an
empty folder::

  make signoff THREADS=8
  make release
  signoff run signoff/bield.toml --release --out build/signoff-release

At a fixed thread count the placement of run 22 repeated run 21's to the
picosecond. The digests of a rebuild have not been compared with these.
