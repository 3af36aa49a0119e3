Run 26: release 1.1.1, ECO 1 on release 1.0's own database
===========================================================

``make signoff THREADS=8`` in a clean clone with ``build/`` a link to an
empty folder. It rebuilt release 1.0 byte for byte, signed it off, built
ECO 1 on that database once its digest had been checked against release
1.0's, ran the own checks of both levels and signed off both, with
``--record``. Then, in the same clone and build folder, ``make
release-eco1``, the release sign-off of the ECO and ``make
release-1.0-database``.

How the run was made
--------------------

- First pass, on ff63a25, started at 02:40 UTC: every flow stage from
  synthesis to the merged GDS (82 minutes; placement 502 s, routing
  1,448 s, the four ECO rounds 2,218 s, the GDS 226 s). The new ``make
  rebuild-compare`` that follows ``make final`` then failed on four files
  (``final.spef``, ``final_slow.spef``, ``final_fast.spef``,
  ``final.gds``) while the final database and DEF equalled run 22's. The
  SPEF files differed from run 22's only in their ``*DATE`` line, and the
  GDS only in the time stamps that run 22's merge still wrote (the merge
  writes zeros since e203ab3). Since ``make signoff`` would have ended with
  an error for that alone, the pass was stopped (its sign-off had run two
  minutes).
- Commit 0e234c0: ``scripts/layout_digest.py`` leaves out the SPEF's
  ``*DATE`` line and the GDS's time stamps, ``eco/release-1.0-stages.sha256``
  was regenerated from run 22's folder, and ``rebuild-compare`` uses it. No
  flow input changed.
- Second pass, on 0e234c0, in the same build folder, started at 04:06 UTC
  and ended with exit status 0 at 05:40 UTC: every flow stage was kept
  (``inputs unchanged, kept``, 18 targets from synthesis to the GDS), then
  the own checks, ECO 1, both sign-offs and the timed-netlist runs. Nothing
  else was kept from the first pass.
- Commit 9c85e7b adds the figures that the run's ``--record`` wrote to
  ``runs/signoff.csv``. On it, in the same clone: ``make release-eco1``,
  ``signoff run signoff/bield_eco1.toml --release -j 8 --out
  build/signoff-release-eco1`` and ``make release-1.0-database
  RELEASE10_PACKAGE=build/release-1.0`` on a copy of run 22's package.
  ``signoff run --only lock`` of both configurations ran in the project's
  checkout on 9c85e7b.

Release 1.0 rebuilt
-------------------

The clock tree stage set one cell from ``optimize_mirroring``'s result to
release 1.0's mirroring (``clkbuf_1_1_3_core.core_clk_regs`` R0 to MY). A
trial of the same stage on run 22's spare-cell database had set two
(that buffer and ``hold27471``), and run 25 had left three flipped, so the
tool's order still varies from run to run and the list takes it out.

``make rebuild-compare`` on the second pass::

  rebuild: synth.v equals release 1.0's
  ...
  rebuild: cts.odb equals release 1.0's
  ...
  rebuild: final.odb equals release 1.0's
  rebuild: final.def equals release 1.0's
  rebuild: final.spef equals release 1.0's
  rebuild: final_slow.spef equals release 1.0's
  rebuild: final_fast.spef equals release 1.0's
  rebuild: final.gds equals release 1.0's
  rebuild: 23 files equal release 1.0's, 0 differ or are missing

Every stage's file is run 22's (the SPEF without its date line, the GDS
without time stamps), so the flow's timing at every stage is run 22's
(runs, run 22). The hand-off views that ``make views`` wrote from the
rebuild equal run 22's Liberty files byte for byte. The same comparison
on run 25's build fails from ``cts.odb`` on (16 files differ), as it must.

The digest check before the ECO stage::

  release base PASS: build/bield/final.odb is release 1.0's final.odb (10b02f5c0656d8b24ccf4778d451d2401c8b0f6fb713e81ceeb1674860d28c23)

and its fault case in the same run (``make eco1-base-fault``, a copy with
``setLocationOrient MY`` on the first standard cell in R0)::

  release base FAIL: build/eco1/base_fault/flipped.odb has SHA-256 a965852c015418a8a3e368e1e803263f636eec8946593f81ff2bc6bae1b4a05d, release 1.0's final.odb has 10b02f5c0656d8b24ccf4778d451d2401c8b0f6fb713e81ceeb1674860d28c23
  eco1-base-fault: the flipped copy was refused

Sign-off of the rebuilt release 1.0, shortened:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 147 s
   PASS  clocks       32 of 32 items passed, 283 s
   PASS  lvs          26 of 26 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 3705 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bield: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its own checks passed as in run 22: utilization, decap, spares (588 in 98
groups, farthest cell 190 um), floorplan rules, scan shift, four-state
reset, forwarded-clock margins (``ro_data`` setup 1.098 ns, hold 1.191 ns
at slow; 1.249 and 2.174 ns at fast), views, the MBIST IR load (59.8 mW,
0.49 %), MBIST and scan on the timed netlist at slow and fast (capture
46,000 bits compared, 0 differ), completeness, the six memory faults and
the stuck-at run.

ECO 1 on release 1.0's own database
-----------------------------------

The stage printed ``start database build/eco1/base/final.odb sha256
10b02f5c...``. Its result equals run 24's, which was built on run 22's
database in the project's checkout, byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - Run 24
     - Run 26
   * - cone plan (``plan.tcl``)
     - ``f9d080de...``
     - the same file
   * - spares used (``reports/eco1_spares.txt``)
     - 142 in 45 groups
     - the same file
   * - nets touched (``reports/eco1_nets.txt``)
     - 237
     - the same file
   * - antenna report (``reports/eco1_antennas.txt``)
     - 0 nets
     - the same file
   * - ECO database (``final.odb``)
     - ``dbc93033...``
     - ``dbc93033...``
   * - ECO DEF (``final.def``)
     - ``d959f3cf...``
     - ``d959f3cf...``
   * - slow SPEF, without its date line
     - ``19a1a246...``
     - ``19a1a246...``

Before and after, from the sign-off reports (``scripts/report_figures.py``
on run 22's report, this run's two and run 24's ECO report):

.. code-block:: text

                                run 22    run 26 rebuilt        run 26 ECO        run 24 ECO
   setup func                   +0.077            +0.077            +0.071            +0.071
   hold func                    +0.078            +0.078            +0.078            +0.078
   setup mbist                  +0.077            +0.077            +0.071            +0.071
   hold mbist                   +0.078            +0.078            +0.078            +0.078
   setup shift                  +4.013            +4.013            +4.010            +4.010
   hold shift                   +0.029            +0.029            +0.016            +0.016
   setup capture                +4.013            +4.013            +4.010            +4.010
   hold capture                 +0.078            +0.078            +0.078            +0.078
   cell_area_um2             915773.04         915773.04         915773.04         915773.04
   wire_length_um           4911946.96        4911946.96        4969523.17        4969523.17
   vias                         358152            358152            359386            359386
   router_violations                 0                 0                 0                 0
   power_mw                      87.69             87.69             87.75             87.75
   drc                        pass 3/3          pass 3/3          pass 3/3          pass 3/3
   lvs                      pass 26/26        pass 26/26        pass 26/26        pass 26/26
   antenna                    pass 1/1          pass 1/1          pass 1/1          pass 1/1
   frozen                      n/a 0/0           n/a 0/0        pass 11/11        pass 11/11
   goals                      pass 4/4          pass 4/4          pass 8/8          pass 8/8
   cells_added                 missing           missing                 0                 0
   cells_removed               missing           missing                 0                 0
   cells_resized               missing           missing                 0                 0
   cells_moved                 missing           missing                 0                 0
   nets_rerouted               missing           missing               265               265
   verdict                        PASS              PASS              PASS              PASS

The worst setup path in func and mbist is release 1.0's own (bank read
data into the free-list count). The worst hold is the ECO's:
``spare_9_flop/SCD``, a ``LINK_MASK`` flop's data from
``core.spi_slave.held[0]`` behind the release's delay cell, in shift at
the fast corner.

The ECO level's sign-off, shortened:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 122 s
   PASS  crossings    20 of 20 items passed, 156 s
   PASS  electrical   37 of 37 items passed, 164 s
   PASS  slack        84 of 84 items passed, 170 s
   PASS  frozen       11 of 11 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 943 s
   PASS  lvs          26 of 26 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 3952 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bield-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its report lists the frozen start ``build/eco1/base/final.odb`` with
``10b02f5c...``, the ECO database ``dbc93033...`` and its GDS
``6b3c3c7d...`` (run 24's GDS too).

Own checks of the ECO database, all passed: spares (142 used in 45 groups,
446 left, 53 groups untouched, every unused spare tied and dont_touch,
farthest cell 774 um from an untouched group; the list with one tied spare
added fails, as it must), reset (``LINK_MASK`` reads 0 after ``rst_n`` on
the revised RTL and on the ECO netlist), forwarded-clock margins (as
release 1.0's: 1.098 and 1.191 ns at slow), views, the MBIST IR load
(59.9 mW, 0.49 %), MBIST and scan on the timed ECO netlist at slow and fast
(capture 46,000 bits compared, 0 differ at each corner), and completeness
(6,034 of 6,132 flops on the chains; the 8 ``LINK_MASK`` flops, 90 unused
spare flops, 90 clock-gate latches and 1 lockup latch off them, each with
its reason).

Release
-------

``make release-eco1`` on 9c85e7b packed the ECO database into
``build/release-eco1`` (562 MB, with ``bield_top.odb`` ``dbc93033...`` and
``bield_top.def`` ``d959f3cf...``; pad list, scan chains and LEF are
release 1.0's files). The release sign-off of the ECO level on it:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 320 s
   PASS  lvs          26 of 26 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 1869 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bield-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

and of the rebuilt release 1.0 beside it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1825 s
   PASS  lvs          26 of 26 items passed, 2173 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bield: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The DRC of ``make signoff`` ran the kit's extra rules at both levels and
found nothing. ``signoff run --only lock`` in the checkout on 9c85e7b: lock
2 of 2 items passed (``bield``), 1 of 1 (``bield-eco1``).

``make release-1.0-database RELEASE10_PACKAGE=build/release-1.0``, on a
copy of run 22's package: its ``SHA256SUMS`` checked, its GDS accepted as
release 1.0's, ``bield_top.odb`` and ``bield_top.def`` taken from this
run's rebuild with release 1.0's digests, and the new list equal to the
old one with those two lines added. The same target on release 1.1's
package stops at the GDS (``83c31c1e...`` is not release 1.0's).

Local CI (``.ci/run`` in a clean clone with an empty HOME): 18 of 18 steps
passed on 9c85e7b in 27 minutes, the digest check's small case and its
fault among them, and 18 of 18 again on a1c98b5 in 37 minutes. In the
second, the proof of the third equivalent mutant (``mutant28``) took
1,790 s against 1,116 s in the first, of the 2,520 s that
``scripts/mutant_equiv.sh`` allows it before the step fails: the proof's
time varies by half from run to run, and the margin is about 30 %.

What this run does not show
---------------------------

- The rebuild is exact on this machine, at ``THREADS=8``, with its tools
  as installed. Another machine or tool version may differ from any stage
  on; ``make rebuild-compare`` would name it, and the ECO would then start
  from release 1.0's package.
- The GDS of the rebuilt release 1.0 is not release 1.0's file: the layout
  is the same, the time stamps are not. Release 1.0's package keeps run
  22's GDS.
