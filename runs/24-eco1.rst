Run 24: ECO 1 on release 1.0, timing on spares
==============================================

Run 23 built ECO 1 from spares but missed setup by up to 2.39 ns, slew and
capacitance on 9 pins, the antenna ratio on 2 nets and the goal of no
removed cell. This run rewrote the placement and wiring part of
``flow/eco1.tcl`` after reading run 23's database, and built the ECO again
on run 22's final database, the signed-off release 1.0::

    start database build/bield/final.odb sha256 10b02f5c0656d8b24ccf4778d451d2401c8b0f6fb713e81ceeb1674860d28c23

The plan from ``scripts/eco_cones.py`` is run 23's (37 gates, 8 flops).

What run 23's database showed
-----------------------------

- The ECO's own nets had 104 mm of half-perimeter wire against their 117 mm
  routed: the router added 12 %, the placement the rest. Chains were laid on
  the straight line between driver and load, across the banks, so that
  their repeaters stood in channels far off the way (one repeater net of
  1,952 um half-perimeter), and hold delays taken after the chains stood up
  to 1.4 mm from their flop.
- The mask's mux tree stood half way between the SPI corner and the
  arbiter, so its select from ``hit_link`` crossed the chip and came back
  in the same cycle.
- The SPI corner holds about eleven spare groups. The decode, the read
  muxes, the eight new flops and their 24 hold cells wanted more than that.

Changes to the stage
--------------------

Each is stated with its reason in ``flow/eco1.tcl`` and ``doc/eco1.rst``:
route distances round the blocks (vertical runs cannot cross an SRAM),
gates placed first at the mean place of their loads and then improved on
wire plus the route length of every register-to-target path, the SPI
request flops read behind the delay cells the release put on their way
into the core (so no spare is spent on hold), chains found as the shortest
way through groups with a free repeater, inverting pairs preferred, each
hop within its input's antenna reach, nets taken longest first, wide nets
split, emptied tie nets fed from the nearest group, and the violating layer
closed over an antenna victim in the rounds that reroute it.

Trials
------

All on the same start database and plan. Trials marked *global* stop after
the global route (``ECO_GLOBAL_ONLY``) and time the ECO's endpoints on
global-route parasitics; the others run to the final database.

- Global trials. With route distances and placement by loads, the chains
  ran out of repeaters in the SPI corner until the hold cells were dropped
  for the delayed copies of the request flops and long nets of up to 1 mm
  took direct wires where a chain would wind. Then, at the slow corner in
  func: ``s1_hit`` +3.49 ns, ``lost_valid`` +3.62 ns, ``SCE`` of the mask
  flops +4.35 ns, ``read_hold`` +5.8 ns; in shift at the fast corner the
  mask flops' data and enable held by +0.337 ns.
- e1: the first full trial. Flow timing +0.074 ns setup (the release's own
  worst path), 2 nets over the antenna ratio after six rounds (a ``buf_2``
  input at the end of a 258 um Metal2 leg, ratio 243; a read mux input,
  215). ``signoff run --only slack,electrical,frozen,goals,antenna``: slack
  and electrical pass, frozen 11 of 11, no cell added, moved, resized or
  removed.
- e2: buffers and mux2 made dearer as repeaters, the violating layer closed
  to 0.95 over each victim: 4 nets left, the closure changed nothing.
- e3: hops and far loads held to each input's antenna reach on the vertical
  leg, except between groups of one column: 1 net left (a mux2 input 245 um
  straight above its driver, with a 14 um jog, ratio 218), and the write
  enable to the eight mask flops at 311 fF against 300.
- e4: the rule without the column exception left no chain for the last
  trunk of the mask; the stage stopped.
- e5, e6: the rule dropped as a last resort, wide nets split: 2 and 1 nets
  left, each on a hop that the dropped rule allowed.
- e7, e8: the rule measured between the cells themselves, no last resort,
  nets taken shortest and longest first: 2 and 1 nets left (a tie net of
  490 um to an ``SCE``; a mask flop that the improvement loop had moved
  across bank 0 from its data). Both were stopped in their antenna rounds
  to free the cores.
- e9: stopped at once (a procedure used before its definition).
- e10: new flops kept out of the improvement loop, tie donors within reach,
  the violating layer closed fully: 1 net (a released net on Metal4) after
  the first routing, 0 after one round. This database was signed off.

Result of e10
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24 (e10)
   * - Spares used
     - 126 in 65 groups
     - 142 in 45 groups (8 flops, 42 inv, 33 nand2, 27 nor2, 17 mux2, 15 buf)
   * - Spares left
     - 462, 33 groups untouched
     - 446, 53 groups untouched
   * - Farthest standard cell from an untouched group
     - 2,215 um
     - 774 um
   * - Nets rerouted
     - 233
     - 237
   * - Repeaters in chains
     - 65 buffers, 16 hold cells
     - 97 (inverting pairs preferred), no hold cell
   * - Antenna nets after routing
     - 2 after six rounds
     - 0 after one round
   * - Flow timing, slow setup / fast hold
     - -2.390 / +0.078 ns
     - +0.071 / +0.078 ns

Sign-off of e10
---------------

``signoff run signoff/bield_eco1.toml -j 8 --record`` in the project's
checkout on commit da35a5a, with the database of e10 copied into
``build/eco1`` (its GDS merged and filled by ``flow/gds/merge.sh``) and
release 1.0's final database in ``build/bield``: **SIGNOFF PASS**, 30 checks
passed; rebuilt, levels, faults and record not applicable (``--record``
wrote the figures). ``signoff/pending`` was emptied before the run, and the
same checks had passed on this database in a run with ``--only
slack,electrical,frozen,goals,antenna`` first.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 3491 s
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS bield-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Worst slack by mode, run 24 (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - +0.071
     - +1.249
     - +0.148
     - +0.078
   * - mbist
     - +0.071
     - +1.249
     - +0.148
     - +0.078
   * - shift
     - +4.010
     - +7.705
     - +0.109
     - +0.016
   * - capture
     - +4.010
     - +7.705
     - +0.108
     - +0.078

Run 23 missed setup by 2.390 ns in func and mbist at the slow corner, and
its worst hold was +0.029 ns.

The worst setup path in func and mbist is release 1.0's own (bank read
data into the free-list count, +0.077 ns in run 22). The worst hold is new:
``spare_9_flop/SCD``, a ``LINK_MASK`` flop's data from
``core.spi_slave.held[0]`` behind the release's delay cell, +0.016 ns in
shift at the fast corner; the global-route trial had read +0.337 ns for the
same kind of path in another placement. The ECO's own endpoints in func at
the slow corner: ``s1_hit`` and ``lost_valid`` about +3.5 ns at global route.

Other figures: cell area 915,773 um2 (unchanged), utilization 55.4 %,
power 87.7 mW at the workload, IR drop 0.54 %, DRC 0 markers, 265 nets whose
wires differ from release 1.0's (sign-off's ``nets_rerouted``; the stage
touched 237).

Own checks on the same database
-------------------------------

Each ran on the database of e10 (``build/eco1``), with the commands of the
make targets named:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spares (``scripts/check_spares.tcl`` with the list of used spares)
     - pass: 142 used in 45 groups, 446 left, 53 groups untouched, every
       unused spare tied and dont_touch; the farthest standard cell lies
       774 um from an untouched group. With one tied spare added to the list
       the check fails, as it must.
   * - Reset (four-state, ``make eco1-reset-check``)
     - pass on the revised RTL and on the ECO netlist; ``LINK_MASK`` reads 0
       in all 773 samples after ``rst_n``
   * - MBIST, timed netlist (``make eco1-annotated-bench``)
     - pass at slow (145 s) and fast (147 s)
   * - Scan, timed netlist (``make eco1-annotated-scan``)
     - chain test 0 differ; capture 46,000 bits compared, 0 masked, 0
       differ, at slow and fast
   * - Completeness (``make eco1-annotated-completeness``)
     - pass: 6,034 of 6,132 flops on the 20 chains; off: 8 ``LINK_MASK``
       flops (scan mux is the write enable), 90 unused spare flops, 90
       clock-gate latches, 1 lockup latch
   * - Fault cases (``make eco1-annotated-fault``)
     - each fails as it must: the RTL without the ``LINK_MASK`` reset, a
       readback of 0xa5 expected as 0xa4, a flipped scan bit, the used
       spare flops unlisted, a tied spare flop listed as used
   * - IR drop at the MBIST load (``make eco1-ir-mbist``)
     - 0.49 % at 59.9 mW
   * - Forwarded-clock margins (``make eco1-readout-margins``)
     - ``ro_data`` setup 1.098 ns, hold 1.191 ns at slow; 1.249 ns and
       2.174 ns at fast, as in run 22
   * - Hand-off views (``make eco1-views``)
     - written for func at slow, typical and fast, and for mbist, shift and
       capture at slow

Package and release bars
------------------------

``make release-eco1`` packed the database into ``build/release-eco1`` (GDS,
LEF, both netlists, SPEF and Liberty at three corners, an SDC for each mode,
the pad list and the scan chains, with checksums). Its check that the
database and GDS are the ones sign-off judged first matched the wrong entry,
since the ECO's report also names release 1.0's database as the frozen
start; it now matches each by its path, and it stops on the report of
another trial's database (e3's), as it must.

``signoff run signoff/bield_eco1.toml --release -j 8 --out
build/signoff-release-eco1`` on the same database, started in the checkout
a minute before its files were committed as f10c552:
**SIGNOFF PASS**, 31 checks passed with the release bars; the record check
compared 29 of 29 figures with ``runs/signoff.csv``; rebuilt, levels and
faults not applicable.

Not run: ``make signoff`` from an empty build folder, which release 1.1
needs (release 1.0 rebuilt, the ECO on the rebuild, both signed off); it is
the project's own row in ``signoff/pending``. Run 25 has since made it
(release 1.1). The stage script committed
after this run differs from the copy that made e10 in comments only.
