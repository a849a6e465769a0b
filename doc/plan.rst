Parapet-DRE implementation plan
===============================

Parapet-DRE is the LPDDR4X traffic replay engine of the memory-interface exerciser. One engine drives
the two x16 channels of one die site over DFI at 1:2. It is built on ASAP7 at 800 MHz as one flat
level, ``dre_top``, with about 50,000 placed cells and seven SRAM macros. What is seen at the ports
and registers is specified in the interface specification; this document is the implementation plan:
units, pipeline, memories, clocks, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_ingest``
     - ``dre_ingest``
     - clk_fab write, clk_core read
     - AXI4-Stream slave, asynchronous FIFO of 64 beats over two 64x64 macros (``u_rf_lo``,
       ``u_rf_hi``), Gray pointers, packet tracking for the flush rule
   * - ``u_unpack``
     - ``dre_unpack``
     - clk_core
     - entry decode, delta state and repeat expansion per channel, steering into the queues
   * - ``u_ch0``, ``u_ch1``
     - ``dre_channel``
     - clk_core
     - one channel: ``u_queue`` (``dre_cmd_queue``), ``u_banks`` (``dre_bank_timer``), ``u_ranks``
       (``dre_rank_timer``), ``u_sched`` (``dre_scheduler``), ``u_refresh`` (``dre_refresh``),
       ``u_pattern`` (``dre_pattern``), ``u_compare`` (``dre_compare``), CA, CS and CKE output
       registers
   * - ``u_mismatch``
     - ``dre_mismatch``
     - clk_core write, clk_fab read
     - waiting place per channel, round-robin merge, 32x46 macro FIFO (``u_rf``), AXI4-Stream master
   * - ``u_regs``
     - ``dre_regs``
     - pclk, clk_core
     - APB slave, staging and shadow registers, toggle handshakes, counters, status snapshot
   * - ``u_clkmux_core``, ``u_clkmux_fab``, ``u_clkmux_p``
     - ``dre_clock_mux``
     -
     - scan clock selection at each functional clock root
   * - reset synchronizers and links
     - ``dre_reset_sync``, ``dre_reset_link``
     -
     - two-flop reset synchronizers per domain, four-phase reset handshakes between domains

Wrappers hide every kit cell and macro: ``dre_rf_64x64``, ``dre_rf_128x64``, ``dre_rf_32x46``,
``dre_sp_256x64`` (each instantiates its macro as ``u_macro``), ``dre_clock_gate``,
``dre_clock_mux``, ``dre_sync`` and ``dre_reset_sync``. The behavioural models of the four macros
are written from their LEF pins and live with the testbench (``tb/macros``), because the kit's
register-file models have the wrong ports and its RAM model ORs writes.

Conventions
~~~~~~~~~~~

- Every unit takes ``clk`` and ``rst_n``, a synchronous active-low reset from its domain's
  synchronizer. Units on two clocks name them by domain (``core_clk``, ``fab_clk``, ``pclk``).
- Shared types, command codes and register addresses are in ``dre_pkg``: ``record_t`` (queue
  record), ``limits_t`` (limits and configuration in use), ``event_t`` (mismatch event) and
  ``channel_report_t`` (one-cycle pulses that the counters and sticky errors count).
- Clock gates are used only on pclk register banks. The clk_core logic has none, to keep the skew
  of the 800 MHz tree within its target.

Channel interface
~~~~~~~~~~~~~~~~~

``dre_channel #(RANKS, CHANNEL)`` has these ports. Pulses are one clk_core cycle wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk_core and the core reset
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - in, in, out
     - 1, ``record_t``, 1
     - records from the unpacker, taken when both valid and ready are high
   * - ``queue_level``
     - out
     - 8
     - records in the queue, 0 to 128
   * - ``limits``
     - in
     - ``limits_t``
     - shadow limits and configuration; changes in one cycle at an Apply
   * - ``start``, ``stop``, ``clear``
     - in
     - 1 each
     - pulses from the register handshakes
   * - ``hot``
     - in
     - 1
     - synchronized hot state (the register bit OR the enabled monitor)
   * - ``pattern_write``, ``pattern_index``, ``pattern_word``
     - in
     - 1, 8, 64
     - a pattern word for this channel (pulse)
   * - ``ready``, ``running``
     - out
     - 1 each
     - channel ready, replay started
   * - ``report``
     - out
     - ``channel_report_t``
     - counter and sticky-error pulses
   * - ``event_valid``, ``event_data``
     - out
     - 1, ``event_t``
     - a mismatch event (pulse)
   * - ``dfi_*``
     - both
     -
     - the channel's DFI ports without the ``dfiC_`` prefix, as in the interface specification

Inside the channel the scheduler tells the data path about each burst with ``cas_valid`` (high in the
issue cycle of a CAS-2), ``cas_write``, ``cas_rank``, ``cas_bank`` and ``cas_pattern``. The CAS-2
is on ``dfi_address`` exactly two cycles after its issue cycle.

``dre_pattern`` ports: ``clk``, ``rst_n``, ``wrlat`` (4), ``running``, ``cas_valid``,
``cas_write``, ``cas_rank``, ``cas_bank`` (3), ``cas_pattern`` (8), ``pattern_write``,
``pattern_index`` (8), ``pattern_word`` (64); outputs ``dfi_wrdata_en``, ``dfi_wrdata`` (64),
``expected_valid``, ``expected_word`` (64), ``expected_rank``, ``expected_bank`` (3),
``expected_pattern`` (8), ``expected_last`` (the fourth word of a burst), ``write_sent`` (pulse),
``pattern_write_dropped`` (pulse); input ``expected_take``.

``dre_compare`` ports: ``clk``, ``rst_n``, ``clear``, ``rdlat`` (6), ``cas_valid``, ``cas_write``,
``dfi_rddata`` (64), ``dfi_rddata_valid_w0``, ``dfi_rddata_valid_w1``, the ``expected_*`` inputs
above and ``expected_take``; outputs ``dfi_rddata_en``, ``event_valid``, ``event_data`` (``event_t``,
channel bit from the ``CHANNEL`` parameter), ``read_compared``, ``unexpected_read_data`` and
``split_valid`` (pulses).

Issue path
----------

A record reaches the CA port at most four clk_core cycles after it becomes the queue head.

1. Cycle 0. The queue macro is read. The macro's output and the head decode share this cycle, and
   the decoded command, rank, bank one-hot, address, gap and pattern index are registered.
2. Cycle 1. The issue loop. The registered ready flags of the 16 banks are selected by the head's bank
   one-hot, combined with the rank and channel flags and the gap counter, and arbitrated against the
   refresh request. The issue decision reloads every counter that the command affects and advances
   the head from the prefetch register.
3. Cycle 2. The CA encoder forms the p0 and p1 CA words and chip selects.
4. Cycle 3. The DFI output registers drive the port.

Counters do not compare in the loop. Each counter registers a ready flag one cycle ahead (its next
value is at most one), so the loop starts at flops. Two-part commands are checked once at the first
part, and the second part issues in the next cycle unconditionally.

Resets and crossings
--------------------

Every reset enters each domain that it affects through ``dre_reset_sync``, two flops on the data
path, so assertion and release are both synchronous. ``scan_mode`` holds every synchronizer output
inactive. ``dre_reset_link`` joins two domains: each side that sees its own reset raises a request,
the other side clears its end of every crossing and acknowledges from a register that is set only
after that end is clear, and each side holds its end clear until its own request has been
acknowledged and withdrawn and the other side's request is gone. Its flush output in each domain
clears the FIFO pointers, the toggle registers at both ends of every handshake, and the ingest's
tracking state. The ``m_axis`` output register is cleared by ``fab_rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ingest FIFO, clk_fab to clk_core
     - Gray pointers through ``dre_sync``, data held in the macros
   * - mismatch FIFO, clk_core to clk_fab
     - the same
   * - start, stop, apply, clear and pattern words, pclk to clk_core
     - toggle handshakes, data held stable until acknowledged
   * - status snapshot, clk_core to pclk
     - toggle handshake that the core repeats continuously
   * - ``CONTROL`` bits, ``tmon_hot``
     - ``dre_sync`` into clk_core
   * - each reset
     - ``dre_reset_sync`` and ``dre_reset_link``

Clocks and scheduled offsets
----------------------------

``clk_core`` enters on the east edge between the two DFI groups. It is built as a trunk from the
port to the centre of each channel band with a balanced tree below, on M5 and M6 with a
double-spacing rule. ASAP7 has no double width on these layers (the width tables step from 0.024
to 0.12 um on M5 and from 0.032 to 0.16 um on M6), so the clock nets keep the least width. The DFI registers of both channels hang on one trunk node beside
the port, so that the registers on port paths stay within 30 ps of their mean arrival. At the slow
corner every clk_core sink must see at most 350 ps of insertion delay, to balance with the PHY's DFI
clock, and sinks without a scheduled offset at most 80 ps of skew. ``clk_fab`` and ``pclk`` enter on
the west edge and are built under a skew bound; the 80 ps target holds in every clock.

The offsets were set from placed timing with ideal clocks (placement run, SS, estimated wires), as
launch offset less capture offset on each path.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Offset
     - Paths and reason
   * - ``q_read``
     - ``rclk`` of both queue macros
     - -100 ps
     - The macro read (240 ps with the 10% typical-view derate) and the head decode share a cycle;
       the worst macro-to-head path has +394 ps of slack, and the paths into the macros' read pins
       have +670 ps, so moving 100 ps from the second to the first costs no path anything. The
       early capture edge also gives the register file's read inputs their 50 ps of hold at every
       corner without hold buffers.
   * - ``head``
     - head command registers
     - dropped
     - Paths into the head registers have +254 ps and paths from them through the legality select
       to the counter reloads +230 ps. Neither side needs slack from the other, and the issue loop
       itself, which starts and ends at the ready flags, gains nothing from any offset.

The offset is built after the tree by hanging the group's clock pins on an earlier tap of the trunk.
Its achieved latency is reported with the hand-off and held to 120 ps at most and within 15 ps of
plan at the slow corner. An early macro clock shortens hold on the macro's outputs at the fast
corner; the 218 ps clock-to-output of the macro leaves ample margin there.

RTL freeze
----------

The RTL is frozen at commit ``c69973e``, after the bench, coverage (99.8% of lines, 98.9% of
branches), mutants (29 of 30 overall, 19 of 20 in control logic) and the second whole sign-off had
run on it. The outline was recomputed from the frozen netlist, as the floorplan script does at every
run: 51,139 cells with 12,812 flops, 8,281 um2 of cells with every flop at the scan flop's area plus
2,537 um2 of macros, at 53% of the core less the keep-out. The smallest die on the 0.54 by 0.81 um
grid that holds this at 1.5:1 is 120.96 x 181.44 um (21,947 um2), at 52.9% utilization without the
keep-out. Later changes to the RTL go through an ECO with its own sign-off configuration.
