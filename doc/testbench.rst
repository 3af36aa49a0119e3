Bield-EVB testbench
===================

The top-level testbench ``bield_tb`` (``tb/bield_tb.sv``) drives ``bield_top``
at its pins only and checks the readout stream decoded from ``ro_data`` and
``ro_valid``, the SPI registers and ``spi_miso``. It was written from the
specification and the interface note, without the RTL. The one exception is
the memory fault run ``mbist_faults``, which changes the kit's SRAM models
below the macros (see Memory faults). Every run reads its
stimulus and expected results from ``tests/cases/<run>/``, which
``model/gen_cases.py`` writes with the reference model ``model/bield_model.py``.
The generator uses fixed seeds, so its output is reproducible and is committed
with it.

Reference model
---------------

The model follows the datapath at event level: window slots with their epoch,
``refs``, ``pending``, ``stale`` and ``lost`` flops, the retirement cursor
with its age of ``(LATENCY >> 3) + 13`` windows, trigger matching with
``NWIN_EXTRA`` (3 acting as 2), the 63-hit limit, trailer count and flags,
trigger numbering, the readout queue of eight plus the trigger being read,
and the resets. It knows no cycle timing. To bound what timing can change, we
run it under five sets of delays (hit transfer, time crossing, trigger match,
SPI write, readout walk and FIFO space, ``ro_ready`` stop and resume) and
merge the results:

- a hit that every set sends in an event must arrive, and a hit that only
  some sets send may arrive;
- a trailer flag bit is checked only where all sets agree;
- a trigger that some set drops or loses in a reset may be missing, and an
  event that a reset can reach may be cut;
- a counter read must lie between the smallest and largest value over the
  sets.

A hit that reaches the chip within 30 link cycles before its trigger, or
after it, may be left out of that trigger's event, as the interface note
allows. A hit that reaches the chip from 30 link cycles before the trigger
edge to 2 us after it may also be in the event, when some set accepts it into
a selected window, even if no set's readout has seen it by then. Around every
reset we mark an interval in which hits may be accepted, dropped at the link
FIFO or dropped by the writer.

Some outcomes depend on timing that the five sets do not bound, because they
do not change steadily with the delays. We widen them directly:

- a hit that reaches its link FIFO within 30 core cycles before a core reset,
  or 12 after it, may go uncounted, and so may every hit since the start of a
  reset that the core has not finished initializing;
- where the 63-hit limit falls among hits of different links that reach the
  writer within 24 core cycles of each other, each of them may be sent or
  dropped;
- a trigger that finds the readout queue within two places of full in any set
  may be dropped, and counts as accepted or dropped;
- the trigger counters read in ``readout_room`` while ``ro_ready`` is low may
  lie two beyond the range of the sets, because a readout that cannot start
  an event holds no trigger beside the eight in the queue;
- in ``latency_catchup``, where ``trigger`` is high at every link edge, a
  trigger that every set drops at a full queue may still be queued. Its event
  is checked for its header and for carrying no hit, and not for its trailer
  flags.

Stimulus files
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Entry (hexadecimal)
   * - ``hits.mem``
     - link edge of the first nibble (24 bits), link (8), hit (40)
   * - ``triggers.mem``
     - link edge at which ``trigger`` is high (24)
   * - ``actions.mem``
     - link edge (24), operation (8), delay in ns (8), address (8), data (16), two arguments (16 each)
   * - ``events.mem``
     - trigger index (16), then a header entry (number, stamp, flags and mask, droppable, cuttable, renumber, latency, windows, entry count) followed by one entry per hit (may bit, sequence on its link, link, hit)

Link edges are counted by the bench from the start of the run. Each file ends
with an entry of all ones. Hits carry the chip time of their first nibble, up
to three link cycles earlier, after a ``ts_reset`` has aligned the time base.
Directed cases stamp hits further back where they must collect many hits in
one window.

Checks
------

Readout stream, at each rising ``ro_clk`` edge with ``ro_valid`` high:

- word types in order (header, pairs of hit words, trailer), and a new header
  inside an event only where a reset may cut it;
- header number and stamp against the next expected trigger, skipping only
  triggers that may be dropped; after a reset that dropped triggers, numbers
  must follow each other;
- each hit's full timestamp, recovered from ``ts[4:0]`` and the window start
  ``(stamp - LATENCY) & ~7``, with link, pixel, tot and flags, found in the
  expected set of its event and never twice;
- windows in time order, and hits of one link newest first within a window;
- trailer count equal to the hits received, flags under the mask, bits 9:3
  zero, and every required hit present;
- at most 8 words after the first ``ro_clk`` edge with ``ro_ready`` low;
- ``ro_valid`` low while ``rst_n`` is held low.

SPI: register values against expected values or ranges, and ``spi_miso`` low
at every rising edge outside the 16 read data bits. In a frame that ``rst_n``
cuts, ``spi_miso`` must also be low at every rising edge after ``rst_n``
falls. In ``workload``, ``backpressure``, ``window_rules``, ``readout_room``
and ``latency_catchup``, which have no core reset after the first
``ts_reset``, ``TRIGGERS_DROPPED`` must equal the triggers sent that gave no
event in the stream, and ``TRIGGERS_ACCEPTED`` the events received.

At the end of each run the bench drains the stream, waits until every window
has retired and reads ``FREE_COUNT`` (8192) and the counters.

Runs
----

Runs are selected with ``+test=NAME`` and, for the random runs, ``+seed=N``.
The sign-off tool appends ``+period_ns=10``, which sets the core clock. The
link clock runs at 0.9985 times twice the core period (19.97 ns) from an odd
phase, so its edges move over every phase of the core clock.

``+test`` may name several cases separated by commas, and the run then plays
them in turn. Between two cases the bench holds ``rst_n`` low, restarts its
edge count, loads the next case's files and clears its own checks, and it
releases ``rst_n`` at link edge 10 as at the start of a run. A failure names
the case. The sign-off design check allows 12 runs, so ``spi_reset``,
``readout_room`` and ``latency_catchup`` follow ``resets_chip``,
``backpressure`` and ``late_restart`` in their runs. Each can also be run
alone.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
   * - ``test=workload``
     - All eight links at full rate, a trigger every 24 link cycles so that
       the three windows of consecutive triggers tile the time
       (``NWIN_EXTRA`` 2, ``LATENCY`` 640). About 10,400 link cycles of
       traffic use up the fresh cells before the measured window of 20,000
       core cycles. Triggers that find the queue full may be dropped.
     - Throughput, R8, activity for power
   * - ``test=spi`` (not in the sign-off bench, ``test=link_mask`` holds all of it)
     - Reset value of every register (``STATUS`` 1 while initializing),
       read and write of ``LATENCY``, ``NWIN_EXTRA`` and ``ECC_INJECT`` with
       unused bits, writes to read-only and unused addresses, unused
       addresses read 0, frames cut after 1, 9, 16 and 31 edges do nothing,
       counters after traffic and cleared by a write, ``STATUS`` bit 5,
       ``CTRL.CORE_RESET`` and ``CTRL.LINK_RESET`` (busy, then ready,
       registers and counters kept), a ``LATENCY`` write clocked by
       ``core_clk`` in ``test_mode`` with each bit valid only 2 ns either
       side of its rising edge, read back in operation
     - Registers, SPI register port, test clock muxes
   * - ``test=mbist``
     - ``MBIST_START`` in mid-traffic, ``STATUS`` running then done without
       fail, ``MBIST_FAIL`` 0, triggers during MBIST dropped, then traffic and
       every hit of new triggers
     - MBIST, R4
   * - ``test=resets_chip``
     - ``rst_n`` for 100 ns placed in six successive core cycles of a hit's
       last nibble, an ID read in the first frame after release, a hit at the
       third link edge after release; ``rst_n`` with ``ts_reset`` and
       ``CTRL.CORE_RESET`` together; ``rst_n`` swept over the end of an SPI
       write (``LATENCY`` reads the old or the new value); ``rst_n`` with
       ``link_clk`` stopped from before the fall until 6 us after the rise,
       after one hit on every link; hits counted against hits sent, no
       phantom hit or event
     - Resets, R3
   * - ``test=resets_soft``
     - ``ts_reset`` of one link cycle, ``CTRL.CORE_RESET`` and
       ``CTRL.LINK_RESET``, each swept over six core cycles of a hit
       transfer in mid-traffic, then all of them back to back; complete
       events for triggers after ``STATUS`` shows ready
     - Resets, R3
   * - ``test=backpressure``
     - Full-rate traffic with ``ro_ready`` stops of 1 to 150 link cycles at
       random phases, nothing lost or repeated
     - Readout timing and flow control, R6
   * - ``test=window_rules``
     - ``LATENCY`` 640 with a trigger in the last tick of a window, alone and
       at the end of eight triggers on consecutive edges held by
       ``ro_ready`` low past retirement (R1); 70 hits in each of six windows
       (count 63, loss flag, drops counted) filling the readout FIFO, and a
       window held for about 100 us with hits one and two epochs later (loss flag,
       missing flag for triggers selecting them); ``NWIN_EXTRA`` 3 acting
       as 2
     - Windows and lost hits, R1, R2
   * - ``test=held_windows``
     - Cells on the free chain, then ``CTRL.CORE_RESET``. The first hit after
       the reset (cell 0) and 72 more fill windows 194 to 196, and five
       triggers on consecutive edges select them while ``ro_ready`` is low.
       The readout FIFO fills, so the last triggers hold the three slots past
       retirement and release them in turn after ``ro_ready`` rises. Hits of
       later windows retire meanwhile, so the first splice after the reset
       ends in another cell than 0, and the last reader reads cell 0 after it.
       ``FREE_COUNT`` (8192) after the reset and at the end
     - Reference counts, release retirement, free chain after a core reset
   * - ``test=late_restart``
     - ``LATENCY`` 8 with triggers 9 to 30 link cycles apart, so hits join
       windows while the readout reads them; a ``ts_reset`` with triggers in
       flight, then traffic in the new time base with ``LATENCY`` 100
     - R7, restart
   * - ``test=errors``
     - Framing errors on all links, ``ECC_INJECT`` single errors in hit,
       pointer and check bits (hits correct at the pins) and double errors
       (window ended with trailer bit 2, newer hits sent), counters; then
       10,000 hits so that the free walker meets the double error in a next
       pointer, ``STATUS`` bit 4, ``HITS_LOST_REINIT``, bit 4 cleared by a
       write of 1, and complete events after the re-initialization
     - Error correction, R5
   * - ``test=random +seed=1``, ``+seed=2``
     - Random latency, window count, links, rates, triggers, ``ro_ready``
       stops, single-error injection and core resets
     - Mixed
   * - ``test=link_mask``
     - All of ``test=spi``, then ``LINK_MASK``: readback
       (0xFFFF reads 0x00FF, 0xA55A reads 0x005A, ``ECC_INJECT`` and 0x1A
       unaffected); eight mask writes in mid-traffic (0x08, 0x00, 0x80,
       0x81, 0x01, 0x00, 0xFF, 0x00), each met by a hit of every link, with
       ``HITS_ACCEPTED`` equal to the model's count plus the hits near a
       write that were seen in the stream; all eight links masked (bank
       loads, ``HITS_ACCEPTED`` and ``HITS_DROPPED_WINDOW`` stay 0,
       ``FREE_COUNT`` 8192, a framing error still counted); link 2 masked
       through a core reset, a link reset, MBIST, a restart and a cut SPI
       frame, then cleared by ``rst_n``; the throughput phase with link 6
       masked, each other link within 8 hits of the same traffic unmasked
     - ``LINK_MASK``
   * - ``test=spi_reset`` (after ``resets_chip``)
     - ``rst_n`` low for 100 ns inside SPI frames at 10 MHz, where rising
       edge ``k`` comes ``90 + 100 (k - 1)`` ns after ``spi_cs_n`` falls.
       Write frames to ``LATENCY`` with the reset over the 7th or 8th rising
       edge (six places) or over the 31st or 32nd (four), each completed to
       its 32nd edge and read back 1 us later as 640. Read frames of ``ID``
       with the reset before or at the read request, each followed by a
       normal read, and the configuration registers after them.
       ``LINK_MASK`` writes of 0x0007 cut at four places, each read back as 0
       and followed by ``STATUS`` without MBIST and ``CTRL`` 0. Whole frames
       take effect, with ``spi_cs_n`` falling 3 ns after ``rst_n`` rises and
       the first rising edge 50 ns later, or falling 50 ns before ``rst_n``
       rises. Last, read frames with the reset in the data bits, in which
       ``spi_miso`` must be low from the reset on. They read ``ID`` with the
       reset from 1,950 and 2,550 ns, and ``LINK_MASK`` written 0x00FF with
       the reset over the 32nd rising edge (from 3,095 and 3,185 ns). The
       present RTL keeps shifting the read data out through and after the
       reset (``spi_miso`` high at rising edges 20, 24 to 27 and 31 with the
       reset from 1,950 ns), so the run fails at the first of these frames
     - SPI port and chip reset
   * - ``test=readout_room`` (after ``backpressure``)
     - ``LATENCY`` 640, ``NWIN_EXTRA`` 2 and no hits. A trigger every 50 link
       cycles (1 us) while ``ro_ready`` is low for 300 us, and 40 more after
       it rises. The readout FIFO fills with events of a header and a
       trailer, the queue with eight triggers, and later triggers are
       dropped. ``TRIGGERS_ACCEPTED`` (255 to 276) and ``TRIGGERS_DROPPED``
       (21 to 42) are read while ``ro_ready`` is still low. Every accepted
       event then leaves whole and in trigger order, and both counters equal
       the stream at the end
     - Readout timing and flow control, room in the readout FIFO
   * - ``test=latency_catchup`` (after ``late_restart``)
     - ``LATENCY`` 1023 and links idle for 40 us, then three bursts 30 us
       apart. Each burst has all eight links at full rate, stamped with the
       current time, and a trigger at every link edge for 7 us. ``LATENCY``
       is written 500 so that it acts 2 us into the burst, which makes the
       retirement cursor catch up 65 windows, and 1023 again after the
       burst. Every trigger selects idle windows, whichever value it meets.
       ``HITS_DROPPED_LINK`` is 0 after each burst and at the end, the hit
       counters add up to the hits sent, and triggers under the restored
       ``LATENCY`` read the last burst's hits
     - Table pipeline priority at ``LINK_FIFO_DEPTH`` 2
   * - ``test=mbist_faults`` (not in the sign-off bench)
     - Six memory faults, one at a time: a stuck-at bit and a coupling fault
       in bank 5, in the window table and in the readout FIFO. After each
       MBIST run with a fault, ``STATUS`` shows done and failed and
       ``MBIST_FAIL`` has exactly the bit of that macro (0x0020, 0x0100,
       0x0200). The fault is then removed and MBIST must pass with
       ``MBIST_FAIL`` 0. Traffic after the last MBIST, every hit checked
     - MBIST compare and fail flags, R4

Figures
-------

The workload run prints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``readout_hits_per_kcycle``
     - hits received at the pins per 1000 core cycles over the measured window (at least 333)
   * - ``hits_lost``
     - ``HITS_DROPPED_WINDOW`` + ``HITS_DROPPED_LINK`` + ``HITS_LOST_REINIT`` (0); a required hit that does not arrive fails the run
   * - ``bank0_accesses_per_kcycle`` to ``bank7_accesses_per_kcycle``
     - difference of ``BANK_LOAD0`` to ``BANK_LOAD7`` over the measured window, per 1000 core cycles
   * - ``triggers_dropped``, ``events``, ``hits_delivered``, ``sustained_cycles``
     - for the record

Each ``BANK_LOAD`` register is read at the start and at the end of the
window, and the core cycles between the two reads of that register are used.

Memory faults
-------------

MBIST can only fail on a faulty macro, which no pin can make. The run
``mbist_faults`` therefore compiles ``tb/memory_faults.sv`` with the bench.
It binds ``single_port_fault`` into every ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
and ``dual_port_fault`` into both two-port macros. Each instance finds its own
macro by the path that ``%m`` gives, and changes one bit of the kit model's
array (``memory`` or ``mem_arr``) on the falling clock edge, after the model's
writes and before its next read. The bench action 0x12 selects the fault by
its code and 0 removes it.

.. list-table::
   :header-rows: 1

   * - Code
     - Macro
     - Fault
     - ``MBIST_FAIL``
   * - 1
     - bank 5
     - address 0x2D3, bit 41 stuck at 1
     - 0x0020
   * - 2
     - bank 5
     - bit 17 of 0x10B set when bit 17 of 0x31A rises
     - 0x0020
   * - 3
     - window table
     - address 0xB4, bit 9 stuck at 0
     - 0x0100
   * - 4
     - window table
     - bit 26 of 0x3E set when bit 26 of 0xC1 rises
     - 0x0100
   * - 5
     - readout FIFO
     - address 0x1F7, bit 3 stuck at 1
     - 0x0200
   * - 6
     - readout FIFO
     - bit 30 of 0xA2 set when bit 30 of 0x150 rises
     - 0x0200

The aggressor of each coupling fault lies above its victim, so the fourth
March element (down, read 0 and write 1) reads the victim after the
aggressor has risen. The run fails if a code is taken by no macro or by more
than one, or if a fault is removed without having changed the array. The
last check catches a path that no longer matches, as after a renamed
instance.

The kit model lies at the same place below the macro in the RTL and in the
netlists, where the macro instance is a flat, escaped name such as
``\u_core.hit_store.bank5.macro``. Verilator prints that name with its dots,
so the same path test finds the macro in both. We ran ``mbist_faults`` and
``held_windows`` on the flattened synthesized and final netlists of run 19
(the sign-off's gatesim builds, with the sign-off bench's Verilator options)
from three random starts and from all ones, and all 16 runs passed with
every fault taking effect.

The sign-off design check counts the three ``bind`` lines as the bench
reaching inside the design (``bench/inside``), and the bench may hold only
12 runs. ``mbist_faults`` is therefore not in ``design.json``, so neither the
sign-off bench, its gatesim nor its mutation check runs it. ``make
mbist-faults`` runs it in CI instead (``scripts/mbist_faults.sh``, about 40 s).
It builds the bench with Verilator and the kit's own cell, pad and SRAM
models. Verilator ignores specify blocks, which leaves the kit flops' delayed
inputs undriven, so a copy of the cell model made at run time drives each of
them from its pin and gives the flops 0.1 ns of clock-to-Q delay. Its fault
case must fail twice, once without the fault modules and once with fault 3
moved to the readout FIFO, where MBIST then flags the wrong macro. Its results
below come from our own Verilator builds with ``tb/memory_faults.sv`` added
to the bench files, and from one sign-off mutation run with it added for
the measurement.

``make annotated-faults`` makes the same run on the final netlist of
``final.odb``, built with Verilator, the same cell model copy and no SDF. The
netlist is written by the steps of the timed-netlist runs, which give every
instance a plain name for Icarus (``core_hit_store_bank5_macro``). The path
test would then find no macro, so the ten macro instances get their database
names back from the writer's name map before the build. ``make
annotated-faults-fault`` moves fault 3 as above and must fail. On run 21's
database each fault was flagged on its macro alone (``MBIST_FAIL`` 0x0020,
0x0100 and 0x0200 with ``STATUS`` bit 3 set) and changed the array as often
as in the RTL run (4, 1, 2, 1, 4 and 1 times), and MBIST passed again after
each was removed. The build took 7 minutes and the run 12. With fault 3
moved, the run failed on ``MBIST_FAIL`` 0x0200 where 0x0100 was expected.
Run 22's final netlist (release 1.0) gave the same results.

Link FIFO depth 8
-----------------

The sign-off bench runs the built ``LINK_FIFO_DEPTH`` of 2 and may not
override a parameter. ``make bench-depth`` (``scripts/bench_depth.sh``) runs
``readout_room``, ``latency_catchup`` and ``spi_reset`` on a copy of the RTL
in which 8 is the default of ``bield_top``. The bench is built with the
sign-off bench's Verilator options and the kit's cell, pad and SRAM models,
with the copy of the cell model that ``mbist_faults`` uses and ASSIGNIN
waived for the pads' inout pins. The script prints one line for each run,
with the first failure, and it fails on any failure, on a missing log and on
a log without a verdict. ``--rtl DIR`` takes another RTL and ``--depth N``
another depth, and further arguments name other runs.

``make bench-depth-fault`` runs it on release 1.1.1's RTL (release 1.0's
sources at commit 574903e with ``eco/rtl.patch``), which must fail in
``readout_room`` and ``spi_reset``. The kit models make a run three to five
times slower than in the sign-off bench (2 to 6 s), and the build takes
about 25 s.

.. list-table::
   :header-rows: 1

   * - RTL, depth
     - ``readout_room``
     - ``latency_catchup``
     - ``spi_reset``
   * - present, 8
     - pass
     - pass
     - fail, ``spi_miso`` high at rising edge 20 after ``rst_n`` fell
   * - present, 2
     - pass
     - pass
     - fail, as at depth 8
   * - release 1.1.1, 8
     - fail, FIFO level assertion in ``readout``
     - pass
     - fail, ``LATENCY`` reads 0x0100 after a write frame cut at 595 ns
   * - release 1.1.1, 2 (sign-off bench)
     - fail, as at depth 8
     - fail, ``HITS_DROPPED_LINK`` reads 15 after the first burst
     - fail, as at depth 8

Release 1.1.1 passes ``latency_catchup`` at depth 8, because ten hits
waiting on each link (eight in the FIFO and two in the arbiter) outlast the
catch-up. In trial cases that lowered ``LATENCY`` to 200 or 100 instead of
500, it dropped no hit at depth 8 either, against 26 and 6 at depth 2.

Assertions in the RTL
---------------------

The RTL runs of the bench evaluate the RTL's immediate assertions, and a
failed one fails the run. The netlists carry none, and the mutation check
reads the RTL without them. In ``readout_room`` a readout that overruns its
FIFO stops the RTL run at the FIFO level assertion in ``readout``. Without
assertions the same run fails on the counters read while ``ro_ready`` is low,
and without those reads on the first event after it rises. The SRAM wrappers
hold the macros' access rules in their DATASHEET RULES blocks:

.. list-table::
   :header-rows: 1

   * - Rule
     - Where
     - Runs that reach it
   * - No access in the cycle in which ``BIST_EN`` changes or in the cycle
       before
     - ``sram_1024x64`` (eight banks), ``sram_2p256x32`` (window table),
       ``sram_2p512x32`` (readout FIFO)
     - ``mbist`` (2 changes of ``BIST_EN``) and ``mbist_faults`` (24). No
       other run changes it
   * - A read and a write in the same cycle go to different addresses
     - ``sram_2p256x32`` and ``sram_2p512x32``, for the functional and the
       BIST ports
     - every run. In ``workload`` both table ports are active in 4,847
       cycles, 2,338 table reads are left to forwarding because port B
       writes their slot, and both FIFO ports are active in 33,174 cycles.
       The fewest are in ``held_windows`` (63, 62 and 275)

The counts come from a counting module bound to the wrappers in our own
build, which is not part of the bench. MBIST never reads and writes in one
cycle, so the collision rule is met trivially while ``BIST_EN`` is high. The
free store, hit store, writer, readout, matcher and window manager carry
further assertions on FIFO levels, grants and reference counts, which every
RTL run evaluates.

Not checked
-----------

- The order of hits from different links within a window, which the
  interface note leaves free.
- Whether a hit that arrives near its trigger is included, and the content of
  an event that a reset cuts.
- That sending resumes within 8 ``ro_clk`` cycles after ``ro_ready`` rises,
  because the bench cannot tell from the pins whether a word was waiting.
- Memory faults in the sign-off bench, which injects errors only through
  ``ECC_INJECT``. Faults in the macros are placed only by ``mbist_faults``,
  outside it. Faults in other bits, address decoders and the banks other
  than bank 5 are not placed.
- The SRAM access rules in the netlists, which carry no assertions.
- Exact cycle timing of register effects, beyond the 1 us that the interface
  note allows.
- Timestamps before the first ``ts_reset`` after ``rst_n`` or
  ``CTRL.LINK_RESET``, whose start edge is not fixed at the pins. Triggers
  are not sent then.
- Scan, and ``test_mode`` apart from the SPI write in ``spi``. The bench
  holds ``scan_en`` low.
- The table pipeline's priority at a link FIFO depth above 2. At
  ``LINK_FIFO_DEPTH`` 8 the FIFOs hold the hits of the whole catch-up in
  ``latency_catchup``, so no hit is dropped even when lookups go ahead of
  waiting hits (see Link FIFO depth 8).

Mutation check
--------------

With the sign-off bench (the twelve runs of ``design.json``, with
``held_windows``) the sign-off draw catches 26 of 30 mutants over all modules
and 19 of 20 in control logic, against 26 and 17 before ``held_windows``. The
link clock stop in ``resets_chip`` catches a link FIFO write pointer that
loses its reset, and the ``test_mode`` write in ``link_mask`` catches an
inverted test clock at the SPI tree mux. With ``mbist_faults`` added as a
thirteenth run, which fails the design check as described under Memory
faults, the draw gave 27 of 30 and 20 of 20; that was measured before the
repair's three cases were chained in, and has not been repeated.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off bench
     - With ``mbist_faults``
   * - ``mbist.v``, ``men_q`` high outside ``MARCH``
     - survives
     - caught by ``mbist_faults``
   * - ``sram_2p512x32.v``, BIST read of the readout FIFO never enabled
     - survives
     - caught by ``mbist_faults``
   * - ``free_list.v``, empty chain seen only at a single take
     - caught by ``held_windows``
     - caught
   * - ``win_mgr.v``, bit 1 of the reference count of slot 194 cleared in
       every cycle without a take or a release on that slot
     - caught by ``held_windows``
     - caught
   * - ``sram_1024x64.v``, BIST ``check_pending`` not reset
     - survives
     - survives
   * - ``clk_gate.v``, test enable high at a counter gate
     - survives
     - survives
   * - ``regfile.v``, one bit of a counter's saturation compare
     - survives
     - survives

The remaining survivors cannot be told apart at the pins:

- ``check_pending`` takes the chip reset through a ``rst_sync``. With
  ``test_mode`` low the synchronizer holds the wrapper in reset for two clock
  edges after ``rst_n`` rises, and those edges shift both bits out, because
  the MBIST sequencer is held in reset as well and issues no reads. With
  ``test_mode`` high the synchronizer is bypassed, and a stale bit can set the
  bank's fail flag at the first edge after reset. The sequencer clears every
  fail flag when it starts and samples them only at the end of its run, so
  such a flag never reaches ``MBIST_FAIL`` or ``STATUS``. A faulty memory does
  not change this.
- A counter gate whose test enable is high clocks the counter with no
  increment, so it keeps its value, and a saturated counter stays at 0xFFFF
  through the carry.
- The carry out of the sum also holds 0xFFFF when one bit of the saturation
  compare is lost.

``make mutant-equiv`` proves all three equivalent. It writes the last two
into a copy of ``regfile`` (the test enable of counter 8's gate held high, and
bit 12 of counter 14's saturation compare stuck at 0) and proves with SBY
(``abc pdr``, ``aigsmt z3``) that all 45 output bits equal those of the
original from reset onward, with clock, later resets and ``scan_en`` free.
Each proof takes about 2 minutes. Its fault case sticks a bit of counter 8's
compare at 1 instead, which gives a counterexample five cycles after reset.
Both run in CI. The proofs use our own models of ``sg13g2_slgcp_1`` and
``sg13g2_dfrbp_1`` (``tests/cases/mutant_equiv/cells.v``), and they rebuild
the mutants in the RTL at the sign-off's places rather than reading its
mutated netlist.

For ``check_pending`` the miter (``tests/cases/mutant_equiv/sram_miter.sv``)
holds one ``rst_sync``, an ``mbist`` sequencer on each side, and the bank
against a copy in which the register keeps its clock and loses its reset, as
in the sign-off's mutant. Both banks take the reference sequencer's broadcast,
and the mutant sequencer's own broadcast is compared with it. Yosys merges the cells that both sides share
(``opt_merge -share_all``), which leaves one macro, whose read data is then
free in every cycle, and one read-data register, which has no reset. Both
sides therefore start from the same state apart from the mutated register,
which starts free. The proof covers the 30 sequencer outputs and the 64 read
data bits with clock, reset, ``test_mode`` and ``scan_en`` free after the
first step, and the bank's fail flag for as long as ``test_mode`` has stayed
low. It took between 18 and 33 minutes on an otherwise idle or a busy
machine, and ran out of 40 minutes once beside a layout run, so the script
allows 60 minutes per proof.
With the fail flag compared in test mode as well, the same miter gives a
counterexample at step 2, in which the mutant's register starts at 2'b10, no
clock edge arrives during reset and the flag is set at the first edge. This is
the bypass described above. The fault case for this miter resets bit 1 of
``check_pending`` to 1 and gives a counterexample at step 6.

The reference count mutant sits on slot 194, bit 777 of ``refs``. It loses
two references in every cycle in which bit 1 of the count is set and the
slot sees no take or release, and the count wraps at 16. An earlier form of
``held_windows`` with eight holders, the number that ``window_rules`` uses,
passed with the mutant in our own build, because its takes and releases
lost 16 in all and the last release retired the slot as usual. With five
holders the count is 0 when the retirement cursor reaches the slot, so the
slot retires while it is still held.

We also checked the four caught mutants in our own builds of the RTL, each
with the change made by hand and assertions off. The ``men_q`` and FIFO
read mutants fail ``mbist_faults`` at the first expected MBIST failure
(``STATUS`` reads 0x0004 instead of 0x000C). The free-chain mutant fails
``held_windows`` with a hit of pixel 0 and tot 0, which is cell 0 rewritten
by the first splice. The reference count mutant fails it with hits missing
from the last event, because the slot retired while still held.

Four-state reset check
----------------------

``make reset-check`` runs a short Icarus simulation
(``tests/cases/reset_xcheck_tb.v``, built by ``scripts/reset_xcheck.sh``) in
which ``bield_top`` starts from unknown state and unknown inputs, and shows
that the control outputs are known once the chip reset has been applied. It
runs on the RTL with the kit's pad, cell and SRAM models (``FUNCTIONAL``). The
kit flops get a clock-to-Q delay of 0.1 ns in a copy of the cell model, as in
the scan shift check. ``RESET_NETLIST`` selects a gate-level netlist instead,
or a database such as ``build/bield/final.odb``, from which OpenROAD writes
the netlist first.

Stimulus
~~~~~~~~

Every input except the clocks starts at X or Z. ``core_clk`` (10 ns) and
``link_clk`` (20 ns) run from time 0 and ``spi_sclk`` stays low. At 52 ns,
off every clock edge, ``rst_n`` falls for 100 ns, the minimum chip reset, and
the other inputs take defined values at the same time:

.. list-table::
   :header-rows: 1

   * - Input
     - Value from 52 ns
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``spi_cs_n``
     - 1
   * - ``link_data``, ``link_frame``, ``ts_reset``
     - 0
   * - ``trigger``
     - 0, with one pulse of one link cycle at about 3.8 us
   * - ``ro_ready``
     - 1
   * - ``spi_mosi``
     - X throughout

The single trigger makes the readout send one event, so that ``ro_data`` is
checked while ``ro_valid`` is high.

Checks
~~~~~~

The outputs are sampled 2.5 ns and 7.5 ns after every rising ``core_clk``
edge, so both phases of ``ro_clk`` are seen and no sample falls on an output
change. Two intervals are checked:

- Reset and initialization, from one core cycle after ``rst_n`` falls until 3
  link cycles plus 258 core cycles (2,640 ns) after it rises. ``ro_valid``
  must be 0, because the readout sends nothing in this time, and ``ro_clk``
  and ``spi_miso`` must be known.
- After initialization, for 500 core cycles (5 us). ``ro_valid``, ``ro_clk``
  and ``spi_miso`` must be known, and ``ro_data`` must be known whenever
  ``ro_valid`` is 1. Samples with ``ro_data`` unknown and ``ro_valid`` low
  are counted and reported as a note.

The simulation ends with ``reset check PASS`` or ``reset check FAIL`` and the
sample counts. The script exits non-zero on a failure, on a compile error, on
a missing file, or when the simulation prints no verdict. Assertions in the
RTL fire on the unknown state before the reset. The script counts them and
prints the time of the last one, but they do not decide the verdict.

``make reset-check-fault`` runs the check on two damaged copies of the RTL in
``/tmp``, each with one reset line removed from ``readout.v``, and passes only
if both fail with a verdict from the simulation.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Run time
   * - RTL
     - PASS, 546 samples in reset and initialization, 1000 after
     - 1 s
   * - Netlist of ``build/bield/scanned.odb``
     - PASS, same samples and words
     - 6 s, plus 3 s to write the netlist
   * - RTL without the reset of ``output_valid`` (``ro_valid``)
     - FAIL, ``ro_valid`` unknown in 23 samples during reset
     - 1 s
   * - RTL without the reset of the readout FIFO ``read_pointer``
     - FAIL, ``ro_valid`` unknown from 217.5 ns to the end
     - 1 s

On the RTL, ``ro_valid`` is known from the first sample after ``rst_n``
falls, ``spi_miso`` is held low by ``spi_cs_n``, and the event comes out as a
header (``000b4``) and a trailer (``c0000``) at 3,950 ns and 4,040 ns. The
final netlist has not been checked, because the flow has not written it yet.

Note that ``ro_data`` stays unknown with ``ro_valid`` low until the first
word is read (231 samples, the last at 3,942.5 ns). The output register
``output_data`` in ``readout.v`` and the read register of the readout FIFO are
loaded only through their clock gates and have no reset. The receiver ignores
``ro_data`` while ``ro_valid`` is low, so this is harmless, but the reset table
of the interface note says that the chip reset clears every flip-flop.

A missing reset on ``output_valid`` alone would heal one cycle after
release, because the register reloads from the reset read pipeline. It is
caught only by the check during reset. The check does not cover an SPI
frame, hits on the links, ``test_mode`` high, or the cell timing, since the
specify blocks are not simulated.
