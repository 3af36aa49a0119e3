Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. The table keeps each finding that held, with its severity, the
fix now in the specification, and the test or run that covers it. Findings
P1 to P11 come from the review of the plan, S1 to S6 from a second review of
the plan, and D1 onwards from our own review of the specification while it
was written. Run names are those of the testbench (see the testbench note).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A trigger stamped in the last tick of a window at the largest latency
       took its references only when the matcher popped it, so a trigger
       queued behind others lost its window to retirement.
     - blocker
     - References are taken as each trigger leaves the trigger FIFO, before
       it waits. A trigger that finds the queue full is dropped and counted.
       Retirement waits for the latency plus 89 link cycles.
     - run ``windows``: latency 12.8 us, trigger in the last tick of a
       window, alone and behind seven others
   * - P2
     - 64 hits in one window wrapped the 6-bit count, and a window held for
       a whole table lap took the hits of the window 256 later.
     - major
     - The count saturates at 63, an epoch bit per window sits in flops,
       and the writer drops and counts hits to a full, retired or
       previous-epoch window. The trailer flags the loss.
     - run ``windows``: 64 and more hits in one window, a window held
       across a table wrap, free count back to 8,192
   * - P3
     - A soft reset of one domain alone left the other side of a FIFO or
       handshake with phantom or replayed transfers.
     - major
     - Each soft reset clears both sides of every crossing it touches, each
       through its own reset synchronizer, for 16 core cycles. Event
       toggles are reset only by the chip reset.
     - run ``resets``: each reset alone and together at its minimum
       length, swept over the cycles of a transfer, then an access at once
   * - P4
     - MBIST was entered and left with the datapath live, and left zero
       words that decoded as valid cells with pointer 0.
     - major
     - MBIST holds the datapath in reset and keeps every enable low around
       each change of ``BIST_EN``. Two check bits are stored inverted. The
       free store needs no chained initialization, since fresh cells come
       from a counter and the walker reads only cells written since reset.
     - run ``mbist`` (started in mid-traffic), the ``BIST_EN`` assertion in
       every macro wrapper
   * - P5
     - An uncorrectable next pointer reached the free walker, which could
       neither follow nor skip it.
     - major
     - The readout ends the window with a flag. The free walker makes the
       store re-initialize itself, counting the cells in use.
     - run ``errors``: single and double errors in data and pointers
       through ``ECC_INJECT``, on both walkers
   * - P6
     - Hits lost their window in the readout stream, and the word type was
       not on the pins.
     - major
     - Every word carries a 2-bit type, and a hit carries ``ts[4:0]`` and
       its link number.
     - every run decodes the stream from ``ro_data`` and ``ro_valid`` alone
   * - P7
     - A late hit wrote a window record on port B while the readout or
       retirement read it on port A.
     - minor
     - Every table access passes one pipeline with forwarding. A port-A
       read of the address being written is suppressed and served by
       forwarding.
     - assertion in the window-table wrapper, run ``windows`` (late hit to a
       window being read), the table pipeline model
   * - P8
     - With the bank taken from the top address bits, the first 1,024 hits
       fell in one bank.
     - minor
     - The bank is ``cell[2:0]`` and fresh cells are taken in address order.
     - run ``workload`` prints the load on each bank
   * - P9
     - ``ro_clk`` forwarded on the same edge missed hold at the pins by
       about 1.3 ns, and 5 pF exceeds the pads' Liberty limit.
     - major
     - ``ro_clk`` is the inverted core clock through a fixed delay that the
       specification derives. The pad pins are listed as board-loaded.
     - setup and hold on the readout outputs at both corners in sign-off
   * - P10
     - The locked cell ceiling of 60,000 lets a netlist three times the
       planned size pass.
     - minor
     - None: the key is a ceiling on synthesis. The trial synthesis sets
       ``LINK_FIFO_DEPTH`` to come nearest 30,000 instances.
     - cell count in the run table
   * - P11
     - The die's parts added up to 3080 um, not the stated size.
     - minor
     - Die 3080 um for a 2400 um core.
     - floorplan rules check in CI
   * - S1
     - A timestamp clear during a run left live windows with hits of the old
       time, and the Gray crossing of a cleared count could retire live
       windows.
     - major
     - ``ts_reset`` and the link soft reset restart the core datapath, which
       discards windows, triggers and hits in flight. The core uses the
       crossed time two cycles late, so the restart reaches it first.
     - run ``windows`` (``ts_reset`` during traffic), run ``resets``
   * - S2
     - A late hit raced retirement through the two-cycle record update and
       left cells in both a window and the free chain.
     - major
     - Retirement and hits share the table pipeline, and retirement updates
       the window flops at issue, so a later hit is dropped.
     - the table pipeline model, run ``windows``
   * - S3
     - A window held for 82 us matched the epoch bit again and took hits of
       two epochs later.
     - major
     - A stale flop per window is set when retirement reaches a held window
       a second time. The writer drops hits while it is set, and release
       sets the epoch from the current time.
     - run ``windows`` (window held for over 82 us)
   * - S4
     - The transfer rule for the asynchronous ``ro_ready`` was open, and
       the usual valid/ready rule loses words at every stall.
     - major
     - Every ``ro_clk`` edge with ``ro_valid`` high transfers a word.
       ``ro_ready`` is a stop request, and at most 8 words follow it.
     - run ``backpressure``
   * - S5
     - Hits dropped while a window was held were reported later as a clean
       event.
     - major
     - A loss flag per window is set by such drops, kept through the
       release, reported in the trailer and cleared by the time sweep.
     - run ``windows``
   * - S6
     - Scan capture is timed in no mode, so paths between the clock trees
       can miss hold in capture.
     - major
     - A ``capture`` mode with ``test_mode`` 1, ``scan_en`` 0 and
       ``core_clk`` on all trees at 40 ns is timed in sign-off.
     - sign-off timing of mode ``capture`` (not yet built)
   * - D1
     - A read frame with no turnaround gave the core 50 ns to return data
       across two synchronizers.
     - minor
     - The SPI frame has an 8-bit turnaround.
     - run ``spi``
   * - D2
     - A trigger matched while the window table initializes would reference
       records being cleared.
     - minor
     - Triggers are dropped and counted while the core is busy.
     - run ``resets``
   * - D3
     - The splice's write of the free tail had no place in the bank
       priority, so the free walker could read the old tail before its new
       next pointer was written.
     - major
     - The splice write uses the table pipeline's store write and so has
       the writer's priority.
     - message model (fault variant ``splice_write_unordered``)
   * - D4
     - A splice and a take of the last free cell in one cycle could leave a
       cell both in the free FIFO and at the free head.
     - major
     - The splice sees the chain after the take, and onto an emptied chain
       it loads head, tail and count and writes nothing.
     - message model (fault variant ``splice_before_take``)
   * - D5
     - A hit dropped at a full window could set the loss flag after the
       sweep had cleared it for the next window.
     - minor
     - The drop sets the flag only while the slot is still in the hit's
       epoch.
     - pipeline model (fault variant ``lost_at_compute``)
   * - D6
     - Matching does not test ``pending``, so a reference taken between the
       last release and the release request would be lost.
     - minor
     - None: the retirement age keeps a selected window from being pending
       when a trigger is matched. The message model relies on that age.
     - message model (variant ``match_due``), run ``window_rules``

ECO 1
-----

Revision 1.1 (``LINK_MASK`` at 0x19, ``ID`` 0xB1E2) was reviewed before its
patch was built into the layout, by working cases through the link mask
section of the interface note, the revision 1.1 section of the
specification, the patched RTL and release 1.0's routed database. Findings
E1 to E8 follow.

We found no fault in the patched RTL's handling of a masked hit. The mask is
read once, at issue, and gates both ``s1_hit`` and the window manager's
``lost_valid``, so a full-window drop, a stale or pending drop, the cell
reservation, ``HITS_DROPPED_WINDOW``, the bank loads and an armed error
injection all pass a masked hit by. A write meeting a hit in the arbiter's
output or spare register is decided by the issue cycle, as the interface
note states. Every reset other than ``rst_n`` leaves the register as stated.

Timing was read from release 1.0 at the slow corner (functional mode, its
sign-off SPEF, 5 % OCV). The figures after the change are a what-if on the
same placement with placement-estimated wires. The mask flops were taken
from the eight groups nearest the SPI port, the 8-to-1 select from seven
groups beside the arbiter's output register, and the gates at the two D pins
from the group nearest each flop.

.. list-table::
   :header-rows: 1

   * - D pin
     - Release 1.0 slack
     - Estimated, release 1.0
     - Estimated, with the change
     - Worst new path
   * - ``s1_hit``
     - 4.253 ns
     - 4.570 ns
     - 3.030 ns
     - mask flop, unbuffered 0.47 pF net, three muxes
   * - ``lost_valid``
     - 2.063 ns
     - 2.371 ns
     - 2.100 ns
     - the release path through the added gates
   * - ``read_hold[0]``
     - 4.764 ns
     - not run
     - not run
     - local mux and decode, about 1 ns

The select path itself (``output_hit[42]`` to ``s1_hit``) has 6.5 ns of
slack. The read data path was not built in the what-if, and hold was not
read at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ECO's bench runs the release cases on the revised RTL. The
       testbench checks ``ID`` against 0xB1E1 after ``rst_n``, and the
       ``spi`` and ``resets_chip`` cases expect 0xB1E1, so both fail on a
       correct chip. No case of the bench sets ``LINK_MASK``.
     - major
     - Fixed. The testbench patch of the revision expects ``ID`` 0xB1E2 in
       every read of 0x00, and run ``link_mask`` (all of ``spi`` with the
       mask phases) takes the place of ``spi`` in the revision's bench.
     - the ECO's bench run, with every release case and ``link_mask``
   * - E2
     - Link 2 is masked and ``CTRL.CORE_RESET`` is written (or
       ``ts_reset``, MBIST, a re-initialization). During the 300 cycles of
       initialization its FIFO fills with hits received while masked.
       ``LINK_MASK`` is cleared before ``STATUS`` bit 0 falls, and those
       hits are written and counted. The same holds while the store has
       no free cell. The interface note says the FIFO holds no backlog.
     - minor
     - Fixed in the interface note: hits that wait while the writer takes
       none are handled by the mask value when they are taken, at most
       ``LINK_FIFO_DEPTH`` hits and the two in the arbiter.
     - case ``link_mask``: clear the mask during initialization after a
       core reset, and with the store exhausted by held windows
   * - E3
     - With two free cells, an accepted hit in stage 1 makes the next hit
       wait for a cell. A masked hit in stage 1 reserves no cell, so the
       next hit of another link issues a cycle earlier. The interface note
       says the mask does not change what the other links can deliver.
     - minor
     - Fixed in the interface note: the mask never reduces what the other
       links deliver, and near an empty store another link's hit can be
       taken a cycle earlier.
     - case ``link_mask``: one link masked at full rate with the store
       near exhaustion, the others' hits all accepted
   * - E4
     - The change needs about 8 flops, 15 ``mux2`` cells (7 for the
       select, 8 for the read data), 16 gates for the two address decodes
       and the D-pin gates, and repeaters. A group has one ``mux2``, so 15
       groups are used. The SPI port (880, 550 um) and the arbiter's output
       register (594, 2143 um) are 1.9 mm apart. In the what-if, the
       unbuffered mask nets reach 1.7 to 3.6 ns of slew, over the 0.8 ns
       held on data nets by the ECO stages.
     - major
     - Fixed in the ECO stage (run 24): distances are taken round the
       banks, the gates are placed by their loads and improved on wire plus
       register-to-target path length, so the 8-to-1 select and the D-pin
       gates stand beside ``s1_hit`` and ``lost_valid`` and the decode
       beside the SPI request flops, and long nets go through chains of
       spare repeaters laid along the channels. Run 23, before this, missed
       setup on 12 endpoints by up to 2.39 ns and the slew limit on 6 pins;
       run 24 meets setup, slew and capacitance in every mode with no cell
       added. The placed-cell fallback of run 23 is not needed. Run 25
       repeats it on the rebuilt release 1.0 (setup +0.093 ns).
     - sign-off slew, capacitance and timing of the revised database in
       every mode, and the what-if repeated on the routed ECO
   * - E5
     - After the change, the spare check reads the revised database. Each
       used cell keeps its name ``spare_N_KIND``, so the check fails on
       ``spare input spare_16_flop/SCE is not tied``, and the distance
       rule still counts the used groups. The RTL register
       ``link_mask_q`` has no counterpart by name in the netlist.
     - major
     - Fixed in the spare check, which takes the ECO's list of used spares:
       a listed spare must be connected, every other one tied, and the
       distance to the nearest untouched group is given as a figure. The
       spares keep their names, since a renamed cell is a removed and an
       added one to the frozen-layout check.
     - own spare check on the revised database, and on a copy with one
       used cell left under its spare name, which must fail
   * - E6
     - The arbiter's request flop is named ``core.spi_slave.req_valid``
       in the netlist, not ``request_pulse``, and ``output_hit[40]``
       reaches the writer only through the hold buffer ``hold27353``. An
       ECO script that finds cells by RTL name misses the first, and a tap
       after the hold buffer adds its delay to the select.
     - minor
     - Fixed. The cone script names a register by every name of its Q
       net, the ECO stage takes the first that the database holds and
       stops when none matches, and taps are Q pins and D-pin nets.
     - the ECO stage's log, and equivalence of the revised netlist
   * - E7
     - The eight ``LINK_MASK`` flops are off the chains. After a shift
       they hold random data, since their write decode follows the chain
       flops of the SPI port. In capture, ``s1_hit`` and ``lost_valid``
       are unknown whenever a hit issues, and ``read_hold[7:0]`` when the
       address decodes to 0x19.
     - minor
     - Fixed. Scan completeness lists the eight flops with their reason,
       and the capture reference takes them as unknown after each load.
     - capture simulation of the revised timed netlist, with the masked
       bits counted
   * - E8
     - The patch's comment says the release read mux still returns
       0xB1E1, but the same patch sets ``CHIP_ID`` to 0xB1E2, so the RTL
       mux already returns 0xB1E2 and the override of bits 1:0 has no
       effect.
     - minor
     - Fixed as proposed: ``CHIP_ID`` stays 0xB1E1 in the release mux and
       the select sets bits 1:0 from ``REVISED_ID``, so the RTL has the
       layout's structure.
     - case ``spi`` of the revision (``ID`` 0xB1E2), equivalence of the
       revised netlist
   * - E9
     - Release 1.1 was built on run 25's rebuild of release 1.0
       (``e428718e...``), not on release 1.0's own database (run 22,
       ``10b02f5c...``). The rebuild's clock tree stage had left three
       cells in another orientation, and its functional ECO other repair
       cells (cell area 915,958 against 915,773 um2). The frozen table
       compared the ECO with that rebuild, so its 11 of 11 said nothing
       about release 1.0's masks, and a fab holding those masks could not
       use release 1.1.
     - blocker
     - Release 1.1 is withdrawn. The clock tree stage sets every standard
       cell to release 1.0's mirroring, so that a rebuild gives run 22's
       files byte for byte; the ECO starts only from a database whose
       SHA-256 is release 1.0's, and so does its frozen table; packages
       carry their database and DEF. Release 1.1.1 is the same change on
       release 1.0's own database (ECO 1, Start database).
     - at commit 574903e, ``make rebuild-compare`` in ``make signoff`` (every
       stage against run 22's digests), the digest check before the ECO stage with its fault
       case (``make eco1-base-fault``: one cell flipped, refused), the
       frozen table of the revised level against the checked copy

Release 1.2
-----------

Release 1.1.1 showed three defects at its pins and one timing exception that
covered more than its reason. They are mended in the RTL and the constraints,
which are laid out anew as release 1.2, so the ECO's spare-cell build of
``LINK_MASK`` is gone and its eight flops are ordinary scan flops.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - With ``ro_ready`` low and a trigger every microsecond on a quiet
       detector, the readout kept taking triggers and writing a header and a
       trailer for each. After 257 events the FIFO's write pointer passed
       its read pointer, and events left with numbers and stamps of no
       trigger, while no trigger was counted as dropped.
     - blocker
     - An event starts, like a cell read, only while the FIFO has room
       (``space_ok``). At most the header or trailer and two cells' words
       follow one check, so the FIFO never overflows, the queue fills and
       later triggers are dropped and counted.
     - run ``backpressure,readout_room``; ``make bench-depth`` at
       ``LINK_FIFO_DEPTH`` 8
   * - F2
     - ``LATENCY`` lowered from 1023 to 500 at full link rate with
       back-to-back triggers: the cursor catches up 65 windows at one every
       second cycle, lookups went ahead of hits, and the writer fell behind
       the links for about 150 core cycles. ``HITS_DROPPED_LINK`` rose by 14
       to 16 for each such write at ``LINK_FIFO_DEPTH`` 2.
     - blocker
     - The table pipeline's priority is retirement, hit, lookup. Retirement
       takes at most every second cycle, and the links need 0.4 a cycle.
     - run ``late_restart,latency_catchup``; at ``LINK_FIFO_DEPTH`` 8 the
       run drops nothing on either RTL, so only depth 2 shows the defect
   * - F3
     - An SPI write frame with ``rst_n`` low between its 6th and 8th rising
       edges still wrote its register when the master completed it. Its
       32nd edge could also meet the release of the core's chip reset, so
       the held request could settle bit by bit, and a ``LINK_MASK`` write
       could become a write to ``CTRL``.
     - blocker
     - A frame loads a request only if its first rising edge came after
       ``rst_n`` rose (``frame_ok``, cleared by ``rst_n`` itself so that a
       frame may start at once). The request flops then take no loading
       edge near the reset's release, as the crossing entry states. The
       ``spi_miso`` shift flops are cleared by ``rst_n`` too, so a cut read
       sends nothing more.
     - run ``resets_chip,spi_reset``; ``make bench-depth``
   * - F4
     - The disable of the ``CLK`` to ``SCD`` arcs in func, mbist and capture
       was set on every ``sg13g2_sdfrbp`` cell, which left the ECO's
       ``LINK_MASK`` flops (data on ``SCD``, enable on ``SCE``) untimed in
       func and mbist, and went into the hand-off SDC.
     - major
     - The disable is set only on scan flops whose ``SCE`` is traced from
       ``scan_en``. In release 1.2 every ``LINK_MASK`` flop takes its data on
       ``D``.
     - sign-off timing; ``make endpoint-slack`` gives the slack of the
       ``LINK_MASK`` and SPI request flops in every mode

