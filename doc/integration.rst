Integration notes
=================

Bield-EVB is delivered as one chip with its pad ring, seal ring and fill, so
integration happens on the hybrid and on the receiver board. These notes give
what the board and the receiver firmware must provide.

Supplies
--------

- Core supply 1.2 V on six VDD and six VSS pads spread over all four sides.
  Every pad must be bonded, because the static drop is budgeted with all
  twelve feeding the core ring.
- I/O supply 3.3 V on two IOVDD and two IOVSS pads (east and south).

Clocks
------

- ``core_clk`` 100 MHz and ``link_clk`` 50 MHz come from separate sources and
  need no phase relation. ``link_clk`` must be the clock that the front ends
  use for their links, since links, trigger and ``ts_reset`` are sampled on it
  with the budgets of the interface note.
- ``spi_sclk`` up to 10 MHz, idle low (SPI mode 0).
- ``ro_clk`` is an output. The receiver captures ``ro_data`` and ``ro_valid``
  on its rising edge.

Bring-up
--------

1. Hold ``rst_n`` low for at least 100 ns with all clocks running, with
   ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``, then read ``ID`` (0xB1E2) and poll ``STATUS`` until bit
   0 is low.
3. Write ``LATENCY`` and ``NWIN_EXTRA``.
4. Pulse ``ts_reset`` for one link cycle at the start of the run, together
   with the front ends' own timestamp reset, so that hit timestamps and the
   chip time agree.
5. Optionally run MBIST (``CTRL.MBIST_START``) and read ``MBIST_FAIL`` after
   ``STATUS`` bit 2 is set. It takes about 103 us and clears every window.

Receiver
--------

- Decode words by their type bits alone. A new header ends any event in
  progress, which happens only after a core reset.
- ``ro_ready`` may be driven at any time. The receiver must still accept 8
  words after it drops ``ro_ready``.
- Each output drives a 5 pF board load. A heavier load narrows the timing
  window that the specification derives for the forwarded clock.

Test
----

Scan uses the link and readout pads: hold ``test_mode`` high, shift at 25 MHz
on ``core_clk`` with ``scan_en`` high, and capture with ``scan_en`` low. The
chains and their order come with the hand-off netlist.
