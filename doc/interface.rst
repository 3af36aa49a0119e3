Bield-EVB interface
===================

This note specifies what is seen at the pins and in the registers of Bield-EVB.
It is the reference for the testbench and for the receiver firmware. Times are
given in cycles of the clock named, and a "link edge" is a rising edge of
``link_clk``.

Pins
----

Every signal passes a pad of the IHP SG13G2 I/O library. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``link_data[31:0]``
     - in
     - W (bits 15:0), N (31:16)
     - ``link_clk``
     - four-bit lane of each link; link ``n`` uses bits ``4n+3:4n``
   * - ``link_frame[7:0]``
     - in
     - W (3:0), N (7:4)
     - ``link_clk``
     - high on the first nibble of a hit
   * - ``trigger``
     - in
     - S
     - ``link_clk``
     - one trigger for each link edge at which it is high
   * - ``ts_reset``
     - in
     - S
     - ``link_clk``
     - clears the timestamp and restarts the event builder
   * - ``ro_data[19:0]``
     - out
     - E
     - ``ro_clk``
     - readout word
   * - ``ro_valid``
     - out
     - E
     - ``ro_clk``
     - a word is transferred at each rising ``ro_clk`` edge with ``ro_valid`` high
   * - ``ro_clk``
     - out
     - E
     - none
     - forwarded readout clock, 100 MHz
   * - ``ro_ready``
     - in
     - E
     - none
     - stop request from the receiver, asynchronous
   * - ``core_clk``
     - in
     - S
     - none
     - 100 MHz core clock, 25 MHz in scan shift
   * - ``link_clk``
     - in
     - S
     - none
     - 50 MHz link clock
   * - ``spi_sclk``
     - in
     - S
     - none
     - SPI clock, 10 MHz at most
   * - ``spi_cs_n``
     - in
     - S
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - S
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - S
     - ``spi_sclk``
     - SPI data out, driven low outside a read
   * - ``rst_n``
     - in
     - S
     - none
     - chip reset, active low
   * - ``test_mode``
     - in
     - S
     - none
     - low in operation; high for scan
   * - ``scan_en``
     - in
     - S
     - none
     - scan shift enable, low in operation

The three input clocks are asynchronous to each other. The pad order on each
side is given in the specification.

Link receivers
--------------

Each link carries hits of 40 bits as ten nibbles on its lane, most significant
nibble first, one nibble at each link edge. The first nibble of a hit is marked
by ``link_frame`` high. The remaining nine nibbles follow at the next nine link
edges with ``link_frame`` low. Hits may follow each other with no gap, so a
link carries at most one hit every ten link cycles (0.4 hits a core cycle over
eight links). A nibble sampled with ``link_frame`` low outside a hit is idle
and is ignored.

.. list-table:: Hit fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:28
     - ``ts``
     - timestamp in link cycles (20 ns), from the front end
   * - 27:12
     - ``pixel``
     - pixel address
   * - 11:4
     - ``tot``
     - time over threshold
   * - 3:0
     - ``flags``
     - front-end flags

``link_frame`` high before the tenth nibble of a hit is a framing error. The
incomplete hit is discarded, ``FRAME_ERRORS`` counts one, and the nibble
starts a new hit. A complete hit enters the link FIFO. When the FIFO is full,
or its write side is held in reset, the hit is discarded and counted in
``HITS_DROPPED_LINK``.

A hit belongs to the window ``ts[10:3]`` (160 ns) of the epoch ``ts[11]``. The
front end is expected to stamp hits with the same time base as the chip
timestamp, which ``ts_reset`` aligns.

Timestamp and triggers
----------------------

The chip timestamp is a 12-bit count of link edges. If ``ts_reset`` is high at
link edge ``k``, the timestamp is 0 in the cycle after edge ``k``, 1 after edge
``k+1``, and so on, wrapping from 4095 to 0. After ``rst_n`` rises, the same
holds with ``k`` the second link edge after the rise, so a trigger sampled at
the third edge has the stamp 0. When ``rst_n`` rises just before a link edge,
the count starts one edge later.

Each link edge at which ``trigger`` is high is one trigger, stamped with the
timestamp of the cycle that ends at that edge. A trigger sampled at edge
``k+1`` after a ``ts_reset`` at edge ``k`` has the stamp 0. Triggers at
consecutive edges are separate triggers. Every trigger sampled while the trigger
FIFO is out of reset gets the next trigger number (six bits), whether it is
read out or dropped at a full FIFO or queue. Numbering starts from 0 when the
FIFO leaves reset, after any reset or restart. Triggers sampled while the FIFO
is in reset are dropped, counted, and take no number.

A trigger selects the window that contains the time ``stamp - LATENCY``
(modulo 4096) and the ``NWIN_EXTRA`` windows after it, so one to three windows
in time order. Its references to these windows are taken within 2 us of the
trigger edge, before it waits for the readout. A trigger that finds the
readout queue (eight triggers) full is dropped and counted in
``TRIGGERS_DROPPED``. A trigger that arrives while the core datapath is in
reset or initializing is dropped and counted in the same register.

Hits accepted into a selected window after the trigger's readout has read that
window's record are not sent for that trigger. Whether a hit arriving in the
2 us after the trigger edge is included is therefore free. A hit whose last
nibble was sampled more than 2 us before the trigger edge is always included
if it was accepted, unless it waited in its link FIFO through an
initialization or for a free cell. While the writer takes hits, a hit enters
the table pipeline 80 to 100 ns after the link edge that samples its last
nibble. Each hit or retirement that enters first adds a core cycle, and the
total stays below 0.4 us.

Windows and lost hits
---------------------

The window table has 256 entries and spans 40.96 us, half of the timestamp
range. Each entry is open for one epoch at a time. A hit is accepted and
counted in ``HITS_ACCEPTED`` when its window is open for the hit's epoch, is
not held over from an earlier epoch, and has fewer than 63 hits. Otherwise it
is dropped and counted in ``HITS_DROPPED_WINDOW``.

A window is retired once the time is more than ``(LATENCY >> 3) + 13``
windows past its start, which is at least the latency plus three windows plus
1 us. At retirement its cells return to the free store and the entry opens for
the next epoch. A window that a trigger still references is retired when the
last reference is released, and stays closed until then. A held window whose
entry is reached by retirement a second time is marked stale: hits of both
newer epochs are dropped until it is released, and a trigger that selects one
of them finds the window missing.

Each entry has a loss flag. It is set when a hit to a full window is dropped,
or when a hit of a newer epoch is dropped because the entry is still held. It
is kept when a held window is released, and cleared when the entry is retired
by the time sweep. A trigger that reads an entry with the loss flag set, or
with 63 hits, reports lost hits in its trailer.

A hit that is older than its entry (its window was already retired) is dropped
and counted without setting the loss flag.

Link mask
---------

``LINK_MASK`` silences a broken or noisy front end without a link reset and
without filling the store. While bit ``n``
is set, no hit of link ``n`` is written into a window.

A masked link is received and served as before. Its receiver deframes hits and
counts framing errors in ``FRAME_ERRORS``, its FIFO drops hits when full and
counts them in ``HITS_DROPPED_LINK``, and the arbiter pops it in its
round-robin turn at the usual rate. Each hit of the link that reaches the
writer is then discarded. It takes no cell, does not change the window's
record, count or loss flag, and is counted in no register (neither
``HITS_ACCEPTED`` nor ``HITS_DROPPED_WINDOW``, nor a ``BANK_LOAD`` counter).
The writer takes discarded hits at the same rate as written ones, so the
mask does not reduce what the other links can deliver. A masked hit reserves
no cell, so near an empty store another link's hit can be taken a cycle
earlier than without the mask. Like every hit, a masked hit waits in its FIFO
while the store has no free cell and while the core initializes.

The mask bit is sampled in the core cycle in which the writer takes the hit
from the arbiter. A write to ``LINK_MASK`` applies to every hit taken from the
core cycle after the write reaches the core. A hit taken in that cycle or
earlier is written or dropped as before. Hits already waiting in the link FIFO
when the bit is set are therefore discarded as they are taken, within a few
core cycles, and hits taken after the clearing write are handled normally.
While the writer takes no hits (during the initialization after a reset, or
while the store has no free cell), up to ``LINK_FIFO_DEPTH`` hits of the link
and the two in the arbiter wait, and each is handled by the mask value at the
time it is taken, so hits received while the link was masked can be written
and counted after the bit is cleared. The write is not aligned
with the links, so whether a hit taken within 1 us of the 32nd ``spi_sclk``
edge of the write is masked is free. Each hit is either handled as before or
discarded uncounted, never partly.

``LINK_MASK`` reads back the value written. It is cleared only by ``rst_n``.
A link reset, core reset, restart (``ts_reset``), MBIST and an SPI frame reset
leave it unchanged, and it applies again as soon as hits flow after them.
During MBIST the datapath takes no hits, so the mask has no effect there.
After a scan test ``rst_n`` must be applied before use, as for every
register.

Readout stream
--------------

Each trigger that is not dropped produces one event on ``ro_data``: a header,
two words for each hit, and a trailer. Every word carries its type in bits
19:18.

.. list-table:: Readout words
   :header-rows: 1

   * - Type (19:18)
     - Word
     - Bits 17:0
   * - ``00``
     - header
     - trigger number (17:12), trigger stamp (11:0)
   * - ``01``
     - hit, first word
     - ``ts[4:0]`` (17:13), link number (12:10), ``pixel[15:6]`` (9:0)
   * - ``10``
     - hit, second word
     - ``pixel[5:0]`` (17:12), ``tot`` (11:4), ``flags`` (3:0)
   * - ``11``
     - trailer
     - hit count (17:10), zero (9:3), flags (2:0)

The trailer flags are: bit 0, a selected window was missing (retired or
stale when the trigger was matched); bit 1, hits were lost in a selected
window (loss flag or 63 hits); bit 2, an uncorrectable error ended a window.
A missing window is not read, so it sets bit 0 alone. The hit count is the
number of hits sent in the event.

The windows are sent in time order. Within a window the hits come newest
first, in the reverse order of their acceptance by the writer. The order of
hits that reach the writer close together from different links is not
specified, so a receiver compares a window's hits as a set. The full
timestamp of a hit is recovered from the header: the selected windows span
at most 24 link cycles, so ``ts[4:0]`` and the window start ``(stamp -
LATENCY) & ~7`` fix it.

Events follow each other in trigger order. A core datapath reset (soft reset,
restart or MBIST) can end the event being sent without its trailer. A
receiver discards an event that is interrupted by a new header.

Readout timing and flow control
-------------------------------

``ro_data`` and ``ro_valid`` change after the rising edge of the core clock.
``ro_clk`` is the inverted core clock, forwarded through a fixed delay, so
its rising edge falls near the middle of each data word. At the pins the
receiver has at least 4 ns of setup and 1 ns of hold at every corner, with a
5 pF load on each output. Every rising ``ro_clk`` edge with ``ro_valid`` high
transfers one word. There is no acknowledge.

``ro_ready`` is a stop request. When the receiver drives it low, the chip
stops sending, and at most 8 more words with ``ro_valid`` high follow the
first rising ``ro_clk`` edge at which ``ro_ready`` is low. The receiver must
accept them. Sending resumes within 8 ``ro_clk`` cycles after ``ro_ready``
returns high. While sending is stopped, events wait in the readout FIFO (512
words) and triggers in the readout queue. The readout takes a trigger from
the queue only while the FIFO has room for its event's first words, so once
the FIFO is full the queue fills, and later triggers are dropped and counted
in ``TRIGGERS_DROPPED``.

SPI register port
-----------------

The port works in SPI mode 0 for a master that samples ``spi_miso`` on the
rising edge of ``spi_sclk`` with a hold time of 0 ns. ``spi_mosi`` is sampled
on the rising edge, and ``spi_miso`` changes after the rising edge that samples
the bit before, so each bit has a whole ``spi_sclk`` period to reach the
master. At 10 MHz a bit is on the pin at least 40 ns before the rising edge
that samples it. A frame is 32 bits, most significant first, with ``spi_cs_n`` low
throughout.

.. list-table:: SPI frame
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - ignored (turnaround)
   * - 15:0
     - write data, or read data on ``spi_miso``

For a read, ``spi_miso`` carries the register's bit 15 from the 16th rising
edge until after the 17th, and so on, with bit 0 from the 31st rising edge
until after the 32nd. The value is
taken in the core clock cycle in which the read request reaches the core,
within 100 ns of the 8th rising edge. ``spi_miso`` is low at all other times.

A write takes effect in the core within 1 us of the 32nd rising edge. A frame
that ends with fewer than 32 rising edges does nothing, and so does a frame
whose first rising edge comes before ``rst_n`` rises, however many edges
follow the reset. ``spi_cs_n`` must be
high for at least 200 ns between frames. An unused address reads 0, and a
write to it or to a read-only register does nothing.

Registers
---------

Registers are 16 bits wide. Bits outside a register's fields read 0 and ignore
writes. Counters count events in the core, saturate at 65535, and are cleared
by a write of any value. An event counted in the same core cycle as the
clearing write is lost. A read that meets an increment in the same cycle
returns the value before it.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0xB1E2
     - identification
   * - 0x01
     - ``CTRL``
     - W
     - 0
     - bit 0 ``CORE_RESET``, bit 1 ``LINK_RESET``, bit 2 ``MBIST_START``; reads 0
   * - 0x02
     - ``LATENCY``
     - RW
     - 640
     - trigger latency in link cycles, 0 to 1023 (bits 9:0)
   * - 0x03
     - ``NWIN_EXTRA``
     - RW
     - 2
     - windows read after the first, bits 1:0; 3 acts as 2
   * - 0x04
     - ``STATUS``
     - R
     - see below
     - bit 0 core busy (reset or initializing), bit 1 MBIST running, bit 2 MBIST done, bit 3 MBIST failed, bit 4 store re-initialized after an uncorrectable pointer (sticky, cleared by a write of 1 to this bit), bit 5 readout stopped (``ro_ready`` low as synchronized to the core clock, whether or not words wait, and also through a datapath reset and MBIST)
   * - 0x05
     - ``MBIST_FAIL``
     - R
     - 0
     - fail flag of each macro: bits 7:0 banks 0 to 7, bit 8 window table, bit 9 readout FIFO
   * - 0x06
     - ``FREE_COUNT``
     - R
     - 8192
     - 8192 minus the cells of accepted hits whose windows are not yet retired, bits 13:0
   * - 0x07
     - ``HITS_ACCEPTED``
     - counter
     - 0
     - hits written into a window
   * - 0x08
     - ``HITS_DROPPED_WINDOW``
     - counter
     - 0
     - hits dropped by the writer (full, retired, held or stale window)
   * - 0x09
     - ``HITS_DROPPED_LINK``
     - counter
     - 0
     - complete hits dropped at a full or reset link FIFO
   * - 0x0A
     - ``FRAME_ERRORS``
     - counter
     - 0
     - framing errors over all links
   * - 0x0B
     - ``TRIGGERS_ACCEPTED``
     - counter
     - 0
     - triggers queued for readout
   * - 0x0C
     - ``TRIGGERS_DROPPED``
     - counter
     - 0
     - triggers dropped (queue full, or core busy)
   * - 0x0D
     - ``ECC_CORRECTED``
     - counter
     - 0
     - single errors corrected by either walker
   * - 0x0E
     - ``ECC_UNCORRECTABLE``
     - counter
     - 0
     - double errors met by either walker
   * - 0x0F
     - ``HITS_LOST_REINIT``
     - counter
     - 0
     - cells in use when the store re-initialized itself, added at each event
   * - 0x10 to 0x17
     - ``BANK_LOAD0`` to ``BANK_LOAD7``
     - counter
     - 0
     - core cycles in which the datapath reads or writes the bank (MBIST accesses are not counted)
   * - 0x18
     - ``ECC_INJECT``
     - RW
     - 0
     - error injection: bits 5:0 first bit, bits 11:6 second bit, bit 12 arm one error, bit 13 arm two errors
   * - 0x19
     - ``LINK_MASK``
     - RW
     - 0
     - bit ``n`` masks link ``n``, bits 7:0

A write to ``ECC_INJECT`` with bit 12 or 13 set arms an error injection.
The next cell that the writer stores for a hit is written with its stored bit
``ECC_INJECT[5:0]`` inverted, and also bit ``ECC_INJECT[11:6]`` when bit 13 is
set. Bit positions count in the stored 64-bit word (see the cell format in the
specification). Bit 63 is not covered by the code and is ignored when a cell is
read, so a flip of bit 63 is no error, and two flips of one bit cancel. The arm
bits read 0 once the injection is done, and the bit positions keep their value.

The ``STATUS`` reset value is 1 (core busy) until the core has initialized,
with bit 5 also set while ``ro_ready`` is low.
Counters and configuration registers are cleared only by ``rst_n``.

``CTRL`` bits act once for each write with the bit set. ``MBIST_START`` takes
precedence: a write with it set starts MBIST, and its reset bits are ignored.
A write to ``CTRL`` while MBIST runs is ignored. ``LINK_RESET`` includes a
core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it clears
     - Minimum length
   * - chip reset
     - ``rst_n`` low
     - every control flip-flop (data registers such as the readout data and the link shift registers are not reset, so ``ro_data`` is undefined until the first word)
     - 5 link cycles (100 ns)
   * - link reset
     - ``CTRL.LINK_RESET``
     - link receivers, timestamp, trigger numbering, both sides of the link and trigger FIFOs, and the core datapath as for a core reset
     - made by the chip: 16 core cycles
   * - core reset
     - ``CTRL.CORE_RESET``, MBIST, an uncorrectable free-chain pointer
     - core datapath (arbiter, writer, free store, window manager, matcher, readout and FIFO), both sides of the link and trigger FIFOs, trigger numbering
     - made by the chip: 16 core cycles
   * - restart
     - ``ts_reset`` high
     - timestamp (held at 0), and a core reset that lasts while ``ts_reset`` is high and 16 core cycles more
     - 1 link cycle
   * - SPI frame
     - ``spi_cs_n`` high
     - SPI shift register and bit count
     - 200 ns

The register file, the counters, the MBIST result and the event counts that
cross from the link side are cleared only by ``rst_n``.

A trigger during a link reset is dropped and counted, as during a core reset.
A link reset while ``ts_reset`` is high interrupts the restart, which resumes
when the link reset ends.

Hits and triggers that wait in the link and trigger FIFOs when a core reset
begins, or are on their way from there to the writer or the matcher, are
discarded without being counted. A trigger sampled in the first link cycles
after a ``ts_reset`` edge can enter the trigger FIFO before the restart reaches
it, and is then discarded uncounted, so a receiver sees no event for it. The
core reset does not touch the link receivers, so a hit in progress on a link is
completed and then dropped and counted if its FIFO is still in reset.

After any core reset the core initializes the window table, which takes 300
core cycles, and ``STATUS`` bit 0 stays high until it is done. Meanwhile hits
wait in the link FIFOs, and are dropped and counted once a FIFO is full. The
readout sends nothing during a core reset and initialization, and
``ro_valid`` is low.

After ``rst_n`` rises, a hit whose first nibble is sampled at the third link
edge or later is received (the fourth when ``rst_n`` rises just before a link
edge), and an SPI frame may start at once. A read of
``STATUS`` shows when the core is ready. The same holds 2 link cycles after a
link reset ends and 2 core cycles after a core reset ends.

Ordering where requests meet
----------------------------

- The writer and retirement on one window: they pass through one pipeline in
  order, so a hit either joins the window before retirement reads it, or is
  dropped as retired. A hit is never both in a window and in the free store.
- The writer and retirement on the free store: a retired chain joins the
  free store's tail while the free walker takes cells from its head, and both
  act in the same cycle without interference.
- The walkers and the writer on a bank: the writer's write (a hit cell, or the
  next pointer of a retired chain joining the free store) always wins. The
  free walker wins over the readout walker. A loser repeats its read in the
  next cycle. The order is not visible at the pins.
- The readout, retirement and a late hit on the window table: one request a
  cycle enters the table pipeline, in this priority: retirement, writer,
  readout. A hit waiting at the writer goes ahead of a lookup, so the writer
  keeps up with all links at full rate while retirement catches up after
  ``LATENCY`` is lowered. Each read sees every earlier write, through forwarding where the
  table has not been written yet.
- SPI against the datapath on a register: as stated under Registers.
