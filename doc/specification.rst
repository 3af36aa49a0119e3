Bield-EVB specification
=======================

Bield-EVB concentrates the hits of eight pixel front-end chips on a tracking
detector's hybrid. Each hit is stored in the chain of its 160 ns event window
in a banked hit store, and the windows that a trigger selects are read out as
one event on a 20-bit source-synchronous port. The chip is built in IHP
SG13G2 with its pad ring, runs its core at 100 MHz, and holds about 30,000
standard-cell instances and ten SRAM macros. What is seen at the pins and
registers is specified in the interface note; this note covers the design
behind them.

Level, clocks and modes
-----------------------

We implement one level, ``bield``: the whole chip with its pads, placed and
routed flat. The RTL top ``bield_top`` holds the pads, the test clock muxes
and the forwarded readout clock. ``bield_core`` holds every unit below,
including the reset synchronizers in ``reset_ctrl``.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - pad ``core_clk``
     - 10 ns
     - writer, store, window manager, matcher, readout, registers, MBIST
   * - ``link_clk``
     - pad ``link_clk``
     - 20 ns
     - link receivers, timestamp, trigger capture, FIFO write sides
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns
     - SPI shift register
   * - ``ro_clk``
     - output ``ro_clk``
     - 10 ns
     - generated: inverted ``core_clk`` through a fixed delay
   * - ``core_clk`` (shift)
     - pad ``core_clk``
     - 40 ns
     - every flip-flop, through the test clock muxes

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - all clocks and functional ports
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, the MBIST enable flop at 1
     - BIST paths of the ten macros at 10 ns, SPI
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - scan chains at 40 ns from ``core_clk``

The three input clocks are asynchronous. Every crossing is a Gray-pointer FIFO,
a two-flop synchronizer, or a toggle handshake with held data, each behind a
wrapper, and each is bounded in the constraints by a maximum delay of one core
period. In ``shift`` the link and SPI trees switch to ``core_clk`` through a
clock mux at each tree root, and the reset synchronizers pass ``rst_n``
through.

Clock gating uses ``sg13g2_slgcp_1`` behind the ``clk_gate`` wrapper, with its
test enable on ``scan_en``. Register groups of 16 bits or more that share an
enable are gated. The macros are not gated, since their ``MEN`` pins already
stop them.

Data path
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``link_rx`` x8
     - link
     - deframes a hit from ten nibbles, counts framing errors and drops
   * - ``link_fifo`` x8
     - link to core
     - asynchronous FIFO of ``LINK_FIFO_DEPTH`` hits with Gray pointers
   * - ``ts_gen``
     - link to core
     - 12-bit timestamp, Gray-coded crossing, restart request
   * - ``trig_rx``
     - link to core
     - stamps and numbers each trigger, 8-deep asynchronous FIFO
   * - ``hit_arb``
     - core
     - round-robin over the eight link FIFOs, one hit a cycle
   * - ``hit_writer``
     - core
     - table pipeline: window records, cell writes, forwarding
   * - ``free_list``
     - core
     - fresh-cell counter, free chain, walker and 16-entry address FIFO
   * - ``win_mgr``
     - core
     - per-window flops, retirement sweep and release requests
   * - ``trig_match``
     - core
     - selects windows, takes references, 8-deep readout queue
   * - ``readout``
     - core
     - chain walker, framer, readout FIFO and output stage
   * - ``hit_store``
     - core
     - eight banks, per-bank arbiter, read-data registers, SEC-DED
   * - ``spi_slave``, ``regfile``
     - SPI, core
     - register access, configuration, counters, soft resets
   * - ``reset_ctrl``
     - core
     - core and link reset requests and their lengths
   * - ``mbist``
     - core
     - March C- on all ten macros in parallel

Hit store
~~~~~~~~~

The store has 8,192 cells in eight banks of 1024 x 64 bits. Cell ``c`` lies in
bank ``c[2:0]`` at address ``c[12:3]``, so cells taken in address order rotate
over the banks.

.. list-table:: Cell format
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - hit
   * - 42:40
     - link number
   * - 55:43
     - next pointer
   * - 62:56
     - SEC-DED check bits over bits 55:0
   * - 63
     - written 0

The code is an extended Hamming code: six check bits over the 56 data bits and
one overall parity bit. Check bits 56 and 57 are stored inverted, so a word of
all zeros (left by MBIST, or never written) decodes as an uncorrectable error.
All 8,192 pointer values address cells, so a chain ends by its count, never by
a null pointer.

Each bank has one port. The store write of the table pipeline (a hit cell or
a splice) always wins it; otherwise the free walker wins over the readout
walker. A granted read lands in the bank's read-data register at the end of
its cycle. In the next cycle the walker takes the word through a one-hot bank
select, registered with the grant, and issues its next read from the next
pointer as read, while the SEC-DED check runs in parallel. A word that needed
correction cancels that read, and the walker reads the corrected pointer in
the cycle after. Each walker so visits at most one cell every two cycles, and
a corrected cell costs it one cycle more.

Window records and flops
~~~~~~~~~~~~~~~~~~~~~~~~

The window table (256 x 32, two ports) holds a record for each window slot:
head (13 bits), tail (13) and count (6). The head is the newest hit. Next to
the table, flip-flops hold for each slot:

- ``epoch``: the epoch for which the slot is open or whose hits it holds;
- ``refs``: references held by triggers (4 bits; at most nine are taken at
  once: eight queued triggers and the one being read);
- ``pending``: the slot is past retirement but still referenced;
- ``stale``: retirement reached the slot again while it was held;
- ``lost``: a hit was dropped that the slot's reader must be told about.

A window number is ``ts[11:3]``, nine bits: slot ``ts[10:3]`` and epoch
``ts[11]``.

Table pipeline
~~~~~~~~~~~~~~

Every access to the window table passes one pipeline, one operation a cycle,
chosen in this priority: retirement, hit, readout lookup. A waiting hit goes
ahead of a lookup because retirement can take every second cycle while the
cursor catches up after ``LATENCY`` is lowered, and the links need 0.4 cycles
in each one. Each operation reads
its record on port A and, where it changes it, writes it on port B three
stages later. Because a record can change between a read and its write, each
read takes the newest of the table output and the records that later stages
are about to write or have just written (forwarding). A port-A read of the
address that port B writes in the same cycle is suppressed and served by
forwarding alone, since the macro does not define that case.

- Hit: the flops decide at issue. The hit is accepted when ``epoch`` equals
  the hit's epoch, ``pending`` and ``stale`` are clear and the forwarded count
  is below 63. An accepted hit takes a cell from the free FIFO, writes the
  cell ``{check, next = old head, link, hit}`` to its bank, and the record
  ``{head = cell, tail = old count ? old tail : cell, count + 1}``.
  A dropped hit with the slot's epoch (full), or with a newer epoch while the
  slot is pending or stale, sets ``lost``.
- Retirement of slot ``w``: if the record's count is not zero, its chain is
  spliced onto the free chain (see below) and the record is written empty.
  The flops are updated at issue, so a hit for ``w`` behind it in the pipeline
  sees the new state and is dropped.
- Lookup: returns head and count to the readout, with ``lost`` and the full
  state, and changes nothing.
- Masked hit: a hit whose link has its ``LINK_MASK`` bit set
  is issued as any hit, so the arbiter pops it and the slot is read, but it
  enters stage 1 as an empty slot (``s1_hit`` low), and the window manager's
  loss update from its issue is suppressed. The bit is selected by the link
  number in the arbiter's output register, in the cycle of issue.

Free store
~~~~~~~~~~

Free cells come from two sources. After a core reset a fresh counter hands
out cells 0 to 8191 in order, with no memory access; this is the free chain
in address order, kept implicit. Cells returned by retirement form an
explicit chain with head, tail and count in flops. A walker reads the head
cell and takes its next pointer as the new head, and puts each cell into a
16-entry address FIFO from which the writer takes one cell a hit. Fresh cells
are used first.

Splicing a retired chain ``(head H, tail T, count n)``:

- onto an empty chain: head = H, tail = T, count = n;
- onto a chain with tail ``F``: the cell ``F`` is written with next pointer
  ``H`` and zero hit data, then tail = T, count = count + n.

The walker reads the head cell only while the chain holds two or more cells,
so the cell that a splice rewrites (the tail) is never the one being read.
With one cell left, it takes the head without reading, and the chain becomes
empty. A splice and a take in the same cycle are both applied.

An uncorrectable next pointer met by the free walker cannot be followed,
because every value is a valid cell. The store then re-initializes itself as a
core reset does, adds the cells in use to ``HITS_LOST_REINIT``, and sets the
sticky status bit.

Retirement
~~~~~~~~~~

A cursor ``r`` (a window number) sweeps behind the time. Slot ``r[7:0]`` of
epoch ``r[8]`` is due when ``(now - r) mod 512`` is at least
``(LATENCY >> 3) + 13``, where ``now`` is the current window number in the
core. Then:

- ``epoch`` equal to ``r[8]`` and ``refs`` zero: retire, set ``epoch`` to
  ``r[8] + 1``, clear ``lost``;
- ``epoch`` equal to ``r[8]`` and ``refs`` not zero: set ``pending``;
- ``epoch`` not equal to ``r[8]`` (the slot still holds a chain of the
  previous lap): set ``stale``.

The cursor then moves on. When the readout releases the last reference of a
pending slot, a release request retires it, clears ``pending`` and ``stale``,
keeps ``lost``, and sets ``epoch`` to the epoch of the slot's next window at
or after the cursor. Release requests go ahead of the cursor.

After a core reset the cursor starts at ``now - ((LATENCY >> 3) + 13)``, and
an initialization sweep writes every record empty and sets every slot's
``epoch`` to that of its next window at or after the cursor.

The retirement age is at least the latency plus 89 link cycles (three windows
and 1 us take 74), which covers the longest path of a trigger from its pad to
its references, so a window selected by a trigger is never retired before the
trigger holds it. At the largest latency, 1023 link cycles (20.46 us), the age
is 140 windows, so a window is retired 22.4 us after its start, inside the
40.96 us that the table spans.

The core reads the timestamp through a Gray-coded two-flop crossing and uses
it two cycles later. A restart request crosses with the same two flops but is
used at once, so the core is in reset before a cleared time can reach the
sweep.

Matching and readout
~~~~~~~~~~~~~~~~~~~~

``trig_match`` pops a trigger from ``trig_rx`` in every cycle in which one
waits, and drops and counts a trigger that finds the readout queue full, so
that no trigger waits without its references. It computes the first window ``(stamp - LATENCY)[11:3]`` and
raises ``refs`` of each selected slot whose ``epoch`` matches and which is not
stale. A window that fails the test is marked missing in the queue entry. The
trigger then waits in the 8-deep readout queue.

The readout takes the queue head, sends the header, and for each window
looks up its record, walks ``count`` cells from the head and sends two words a
hit. At the end of each window it releases the reference. An uncorrectable
cell ends that window with trailer flag 2. The trailer follows the last
window. Words go through the readout FIFO (512 x 32) to the output register
at the east pads, one word a cycle, while ``ro_ready`` (through a two-flop
synchronizer) allows.

Pipeline details
~~~~~~~~~~~~~~~~

The table pipeline has four stages:

- S0 chooses the operation, reads port A and updates the slot flops;
- S1 waits for the macro, whose output lands in the wrapper's read register;
- S2 takes the newest record (the records that S3 writes now, that were
  written in the last cycle, or, after a suppressed read, in the reader's own
  S0 cycle), decides acceptance and builds the new record and cell word;
- S3 writes port B and the store.

A hit issues only when the free FIFO holds a cell for it and for every hit
ahead of it that may still be accepted. The splice write of a retirement uses
the store write of its own S3 cycle, so it has the writer's priority at the
bank. This matters: if the free walker could read the old tail before the
splice wrote its next pointer, it would follow a pointer that was never
written (a counterexample of the protocol model).

A dropped hit sets ``lost`` only while the slot's ``epoch`` still equals the
hit's epoch or the slot is pending or stale for a newer one. The flag of a hit
dropped at issue is set a cycle later, and a lookup in that cycle takes it
from the pending update. A full-window
drop found at S2 does not set ``lost`` when a retirement of the same slot
issued right behind it, because the flag then belongs to the next window.

A splice onto a chain whose only cell is taken in the same cycle starts a new
chain and writes nothing. ``FREE_COUNT`` is 8192 minus the cells of accepted
hits whose windows are not yet retired, so cells in the free FIFO and in flight
count as free.

The retirement cursor moves at most one window every second cycle. Its
decision uses the epoch and reference count of its slot as registered in the
cycle before, so it does not move in a cycle in which a reference on its slot
is taken or released, in the cycle after one, or in the cycle after a release
retirement.
``LATENCY`` acts at once, so windows retired under a smaller latency are
reported missing. After a datapath reset the core needs 258 cycles to load the
cursor and sweep the table.

The readout issues the lookups of an event at its start, one a cycle, and
walks each window once its record is back. It starts an event and reads a
cell only while the readout FIFO has room for the words in flight (at most
496 words used a cycle before). At most the header or trailer and the four
words of two cells follow one such check, so the FIFO never overflows. At most 5 words
follow the first ``ro_clk`` edge with ``ro_ready`` low, and sending resumes
about 6 cycles after it rises. These figures are inside the interface's
limits of 8.

Bit 63 of a cell is outside the code and is ignored when read. Any
uncorrectable word met by the free walker makes the store re-initialize,
including a double error in the hit bits of a retired cell, because the code
cannot tell which bits failed. A two-bit ``ECC_INJECT`` therefore re-initializes
the store once its window is retired and the walker reaches the cell, unless
the cell holds the window's oldest hit, which the next splice rewrites before
the walker can read it.

Throughput
----------

.. list-table:: Bank accesses a cycle at full rate
   :header-rows: 1

   * - Requester
     - Sustained
     - Peak
   * - writer (writes)
     - 0.4
     - 1
   * - free walker (reads)
     - 0.4 once the fresh cells are used
     - 0.5
   * - readout walker (reads)
     - 0.333
     - 0.5
   * - retirement splice (writes)
     - 0.0625
     - rare

About 1.2 accesses a cycle fall on eight single-port banks. Sending one hit
takes two words, so the output port carries at most 0.5 hits a cycle, and the
header and trailer of each event take two more words.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``bank0`` to ``bank7``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - hit store, one access a cycle
   * - ``win_table``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - window records, A reads, B writes
   * - ``ro_fifo``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - readout FIFO, A writes, B reads

Every macro output goes straight into a register at its pins, because the
slow-corner clock-to-output (7.3 ns for the banks) leaves about 1.5 ns of the
period. ``A_DLY`` and ``B_DLY`` are tied high and the bit masks are all ones.
The macros allow no access in the cycle before or after ``BIST_EN`` changes,
and each wrapper asserts that rule.

MBIST
-----

A write of ``CTRL.MBIST_START`` holds the core datapath in reset, waits two
cycles with every ``MEN`` low, raises ``BIST_EN``, waits two more, and runs
March C- on all ten macros at once: write 0 up; read 0 and write 1 up; read 1
and write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0. The
sequencer broadcasts address and operation. Each wrapper expands the data
background to its width, compares its own read data, and keeps one sticky fail
flag. Addresses beyond a macro's depth are skipped by that macro. At the end
``BIST_MEN`` is held low for two cycles, ``BIST_EN`` falls, and after two more
cycles the datapath reset is released, which re-initializes the store. The run
takes about 10,300 core cycles.

Resets
------

The chip reset ``rst_n`` is asserted asynchronously everywhere and released
through a two-flop reset synchronizer in the core and in the link domain. The
soft resets are requests held in core flops by ``reset_ctrl``. Each request
reaches every flop that it clears through the reset synchronizer of that
flop's domain, so both sides of a FIFO or handshake are in reset together and
leave it within two cycles of their own clock.

- A request lasts 16 core cycles (160 ns), which is eight link cycles. The
  longest chain that it must clear is a Gray pointer with its two-flop
  synchronizer in the link domain, which needs three link cycles after the
  assertion. Sixteen core cycles leave a margin of more than two.
- The minimum ``rst_n`` pulse is 100 ns, five link cycles, for the same chain
  in the slower domain.
- ``ts_reset`` is sampled by a link flop. Its request crosses into the core
  through ``sync2`` and holds the core datapath in reset while it is high and
  16 core cycles more, so one link cycle is enough. The link reset clears
  that flop, so a restart pauses while a link reset lasts.
- The SPI shift register is cleared asynchronously while ``spi_cs_n`` is high.
  A frame loads a request only if its first rising edge came after ``rst_n``
  rose (``frame_ok``, cleared by ``rst_n`` itself, since a frame may start as
  soon as ``rst_n`` rises), so a frame cut by the chip reset does nothing, and
  the request flops take no loading edge while the core's chip reset is
  released. The request toggle toward the core is not reset by ``spi_cs_n``. The core
  side follows it while in reset, so a toggle left over from before a reset
  never makes a request.
- Event toggles from the link domain (framing errors, link drops, trigger
  drops) are reset only by the chip reset, in both domains, so a soft reset
  makes no phantom count.
- In ``test_mode`` every reset synchronizer passes ``rst_n`` straight
  through, so resets are controllable during scan.

Readout timing
--------------

``ro_data`` and ``ro_valid`` leave output registers clocked on the rising
core edge, through the scan-out mux in front of each output pad. ``ro_clk`` is
the core clock inverted and passed through a chain of ``sg13g2_dlygate4sd3_1``
cells to an identical output pad. The forwarded edge is the falling edge of
``core_clk``, so it also carries the falling-edge delay of the clock input
pad. At the pins, with both outputs driving 5 pF, the time from a data change
to the next rising ``ro_clk`` edge is

  D = T/2 + t(clock input, fall) + t(inverter) + t(delay chain) + t(pad, clock) - t(clock to Q) - t(scan mux) - t(pad, data) + (L(forward) - L(data)),

where ``L`` is the clock-tree arrival at the forwarding inverter and at the
output registers. The receiver needs D of at least 4 ns (setup) and at most
10 - 1 = 9 ns (hold), so the window is centred at D = 6.5 ns. From the kit's
Liberty files with 5 pF on both pads, taking L(forward) equal to L(data):

.. list-table:: Forwarded clock, one delay cell
   :header-rows: 1

   * - Corner
     - Clock input, fall
     - Clock to Q
     - Scan mux
     - Data pad
     - Inverter
     - Delay chain
     - Clock pad
     - D
     - Setup margin
     - Hold margin
   * - slow, 1.08 V, 125 C
     - 1.36 ns
     - 0.45 ns
     - 0.89 ns
     - 3.51 ns
     - 0.07 ns
     - 0.54 ns
     - 3.52 ns
     - 5.64 ns
     - 1.64 ns
     - 3.36 ns
   * - fast, 1.32 V, -40 C
     - 0.58 ns
     - 0.20 ns
     - 0.38 ns
     - 1.47 ns
     - 0.02 ns
     - 0.23 ns
     - 1.47 ns
     - 5.25 ns
     - 1.25 ns
     - 3.75 ns

The fast-corner clock input and scan mux terms are scaled from the slow ones
by the ratio of the other cells (0.43). The pad delays cancel because both
paths use the same pad and load. The clock-tree term ``L(forward) - L(data)``
is the one uncertainty left. The forwarding inverter is placed by the east
pads and its clock arrival is balanced with the output registers by the tree
builder, which leaves it at about +0.9 ns at the slow corner. With that term,
the locked uncertainty and 5 % OCV, one delay cell is expected to leave about
1.0 ns of setup and 0.95 ns of hold margin at the slow corner, and 0.9 ns and
2.0 ns at the fast one, where three cells left a negative hold margin at the
slow corner. The sign-off run times both edges against the output budget.

Power
-----

The static IR limit is 1.6 % of the supply at the heavier of two loads, which
is 2 % at 1.25 times that load. The loads are the throughput workload with
back-to-back triggers and MBIST on all ten macros, and both are measured. The
decap cells fill at least 3 % of the core area (177,200 um2 of the 2431 um
core) and are placed before detailed routing.

Test
----

Every flop is a scan flop (``sg13g2_sdfrbp``) on one of 20 chains, balanced
within 10 %, shifted at 25 MHz from ``core_clk``. Scan inputs are
``link_data[15:0]`` and ``link_frame[3:0]``, scan outputs ``ro_data[19:0]``
through a mux at each output pad selected by ``test_mode``. A chain that
passes from one clock tree to another has a lockup latch, and no chain ends
on the first stage of a synchronizer. Spare cells stay off the chains. MBIST
is started and read through SPI.
