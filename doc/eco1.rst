Bield-EVB ECO 1 (revision 1.1)
==============================

Revision 1.1 adds the register ``LINK_MASK`` at 0x19 and reads ``ID`` as
0xB1E2. It is made on the metal layers of release 1.0 alone, from the spare
cells placed with the release, so every base layer of release 1.0 stays. The
behaviour is specified in the interface note (Link mask, Registers) and the
specification (Table pipeline, Revision 1.1). The review of the change before
it was built is in the design review table, rows E1 to E8.

Sources
-------

The frozen RTL and testbench are not edited. The revision is two patches in
``eco/``, which ``make eco1-sources`` applies to copies under ``build/eco1``:

- ``eco/rtl.patch``: the ``LINK_MASK`` register in ``regfile``, its readback
  and the revised ``ID`` bits as a select behind release 1.0's read mux, the
  masked-hit select ``link_mask[hit_link]`` in ``bield_core``, and the gate
  on the data inputs of ``s1_hit`` (``hit_writer``) and ``lost_valid``
  (``win_mgr``).
- ``eco/tb.patch``: the expected ``ID`` 0xB1E2, two bench operations
  (``OP_ACCEPTED_SEEN`` and ``OP_LINK_RATE``) and the per-link hit count used
  by run ``link_mask``.

``eco/design.json`` is the design file of the revised level. Its bench list
has ``test=link_mask`` in place of ``test=spi``, since the bench may have
twelve runs and ``link_mask`` contains the whole ``spi`` run.

Changed cones
-------------

``scripts/eco_cones.py`` elaborates the released and the revised RTL flat
with Yosys. A cell of the revised design whose source line the patch adds is
new logic, and every register that new logic reaches is a target. Each
target's input cone is traced back until it meets a signal that release 1.0
already has in its layout: a register output, a port, or a net that drives a
register's D pin in the released RTL. Old gates met before such a signal are
taken into the cone (``write`` is one, rebuilt from ``req_valid`` and
``req_write``). The cones are mapped with ABC onto the five spare gate types
only, and written as a plan with one line a cell.

.. list-table:: Plan of ECO 1
   :header-rows: 1

   * - Target
     - Cone inputs
     - Function
   * - ``link_mask_q[7:0]`` (new, eight spare flops)
     - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata[7:0]``
     - write enable on ``SCE``, data on ``SCD``, ``D`` from ``Q``
   * - ``read_hold[7:0]`` D
     - release read data, ``req_addr``, ``link_mask_q``
     - ``LINK_MASK`` at 0x19, ``ID`` bits 1:0 at 0x00
   * - ``s1_hit`` D
     - release issue, ``hit_link``, ``link_mask_q``
     - issue and not masked
   * - ``lost_valid`` D
     - release loss, ``hit_link``, ``link_mask_q``
     - loss and not masked

The cones take 37 gates (15 ``mux2``, 10 ``nor2``, 5 ``nand2``, 7 ``inv``)
and 8 flops; the stage adds spare repeaters on the long nets. Clock and
reset of each new flop come from a released register on the same RTL nets.

ECO stage
---------

``flow/eco1.tcl`` runs on release 1.0's final database and prints its
SHA-256 first. It finds every register by the names of its Q net, as
synthesis names the flops, never by the name or place of a repair cell.

1. The incremental global route is started before the first edit, so that
   every net the edits touch is routed again.
2. Distances are route distances: the SRAMs and the other blocks obstruct
   Metal1 to Metal4, so a vertical run goes round them while a horizontal
   one may pass over them on Metal5. Run 23 measured straight distances,
   and its chains crossed the banks.
3. A new flop stays by the SPI request flop that feeds its data. Each gate
   is first put at the mean place of its loads, so that a cone gathers
   beside the registers it feeds: the mask's mux tree and its two gates sit
   by ``s1_hit`` and ``lost_valid``, and the decode and read muxes by the
   SPI request and read flops. Flops are taken first, then the gates that
   join the most released registers, each from the nearest free spare.
   Moves to free spares and swaps between elements of one type are then
   kept while they shorten the nets (their spanning trees) plus the route
   length of every path from a register through the cone to its target,
   with a gate counted as 150 um. The path term keeps the mux tree by the
   arbiter: near the SPI corner its select would cross the chip twice in
   one cycle (run 23: -1.4 ns into ``s1_hit``).
4. The spares are reconnected. A cone input from a register of another
   clock domain (the SPI request flops) is taken behind the delay cell that
   the release put on its way into the core, so the new paths keep the
   release's hold margin in shift, where the SPI tree is muxed to the core
   clock; no spare is spent on hold. A new flop takes the nearest reset net
   of its RTL reset that has a load to spare (the fanout limit is 8), and
   its clock must come from the same tree as a released register of its RTL
   clock.
5. A load beyond 600 um of route from a spare driver, or 400 um from a
   released one, or at a vertical distance beyond its input's antenna reach
   (200 um before a buffer, 460 um before an inverter), is reached through a
   chain of spare repeaters: the shortest way through groups with a free
   repeater, hops of at most 400 um, the first at most 250 um from the
   driver. Inverters, and nand2 or nor2 with both inputs joined, are
   preferred to buffers and to mux2 used as buffers, and come in pairs.
   Where the groups by the SPI corner are used up, so that a chain would
   wind, a net of up to 1 mm takes the direct wire.
6. A tie net whose loads all went to the ECO takes a tied input of an
   unused spare of its group, or else of the nearest group within the
   input's antenna reach, so that every tielo still drives a load. The
   stage stops if any cell was added, moved or resized, or any net has more
   than 8 loads.
7. Only the touched nets are routed again (Metal3 and Metal4 nearly closed
   to them, adjustment 0.9). A net that still breaks the antenna ratio
   loses its wire and gets new guides from a whole global route with the
   layer adjustments shifted, in up to six rounds, since the router inserts
   jumpers only on global routes and no diode may be added.

With ``ECO_GLOBAL_ONLY`` set the stage stops after the global route and
reports the ECO's endpoints on global-route parasitics, which is how its
trials were judged before detailed routing.

The GDS is merged and filled again by the release's own scripts, so the
metal fill follows the new routes.

Checks
------

Sign-off of the revised level is ``signoff/bield_eco1.toml``: the locked
limits unchanged, the modes and corners of release 1.0, a ``[frozen]`` table
against release 1.0's final database that keeps ports, pins, pin order,
outline, placement, base layers and the clock tree, and goals of no cell
added, removed, moved or resized. Own checks on the ECO database:

- ``make eco1-check-spares``: the spares used and left, and the distance to
  the nearest untouched group.
- ``make eco1-reset-check``: ``LINK_MASK`` reads 0 from ``rst_n`` on, in the
  revised RTL and on the ECO netlist, with the four-state reset check.
- ``make eco1-annotated-bench``, ``eco1-annotated-scan``,
  ``eco1-annotated-completeness``: MBIST and scan on the timed ECO netlist at
  slow and fast, and the flops on the chains. The eight ``LINK_MASK`` flops
  are off the chains, since their scan mux is the register's write enable.
- ``make eco1-ir-mbist``: static IR drop at the MBIST load.
- ``make eco1-readout-margins``, ``make eco1-views``, ``make release-eco1``.
- ``make eco1-image``: the picture of the rerouted nets over the chip.

Each has a fault target that must fail. The figures of the run that made the
revised layout are in the run records of ECO 1: run 24 built it on release
1.0's own database (run 22), and run 25, release 1.1, built it within one
``make signoff`` from an empty build folder on the rebuilt release 1.0,
where the stage found the same plan, the same 142 spares and the same 237
nets, and both levels signed off.
