Host side, registers, clocking and resets
=========================================

These notes record how the host-side units (``dre_ingest``, ``dre_regs``, ``dre_regs_core``,
``dre_reset_link`` and the wrappers) fill the gaps that the interface specification leaves, and
the points where we read it in a particular way.

Reset links
-----------

Each link joins clk_core to one other domain (``u_link_fab`` for both FIFOs, ``u_link_p`` for every
pclk handshake). Each side owns a two-bit request phase that steps through the Gray sequence 00,
01, 11, 10. An odd step is a request and an even step its withdrawal. The far side echoes every
step, and echoes an odd step only once its own end is clear. A side waits for the echo of its
current step, so an echo that an earlier round left behind is never taken as an acknowledgement.
A reset moves the phase to the next odd step, or keeps it there, so a second short reset during a
withdrawal starts a fresh round that the far side cannot miss.

Each side has three outputs:

.. list-table::
   :header-rows: 1

   * - Output
     - Use
   * - ``flush``
     - stops the logic behind a crossing end (no reads, no events, ``s_axis_tready`` low)
   * - ``flush_next``
     - ``flush`` one cycle ahead, so that ``s_axis_tready`` falls one edge before anything is
       cleared
   * - ``clear``
     - forces the crossing-end registers to their reset values: Gray pointers, toggles, the ingest
       packet-start flags and the held snapshot slice

A side that requests keeps its end registers frozen until the far side flushes, clears them, and
withdraws one cycle later. The far side therefore never sees a pointer or toggle jump while it
still runs. For the same reason these registers are cleared by ``clear`` and not by their
domain's reset. We checked the link in a scratch simulation, which is not kept in the repository,
with 3,000 resets per run at random phases on each side and on both together, each two cycles of
its own clock plus up to 3 ns wide, at the clock pairs 1.25/10, 10/1.25, 1.25/2, 2/1.25 and
2/10 ns. A toggle handshake across the link never produced a false event, every reset
was seen by the far side, and neither side left its flush while the other was in reset. The same
bench fails when the one-cycle gap before the withdrawal is removed, when the requester clears its
end before the far side acknowledges, or when a reset forces the phase to a constant.

The phase registers keep their value through a reset of their own domain, because a constant
reset value could equal an old echo. They start from a constant only when both domains of the link
are in reset together, which each side sees through a synchronizer of the far reset. A four-state
simulation must therefore begin with all three resets asserted together.

Trace ingest
------------

The read side moves each beat from the macros into an output register (``beat_data``,
``beat_first``). The macros are read at the entry after the head only in a cycle in which the output
register takes the head, and at the head again otherwise, so a beat that the unpacker holds for a
cycle is fetched once and the next follows without an idle cycle. ``beat_ready`` therefore reaches
the macros' address and enable, through one multiplexer between two addresses and two compares
that come from flops (the head, the head plus one and the synchronized write pointer). At 0.9375 ns
this path meets timing with the margin of the other macro inputs (run 027). The packet
start of each entry is kept in a 64-bit flag array beside the macros.

``s_axis_tready`` comes from a flop. For a flush it falls at the edge at which the flush starts, one
edge before anything is cleared. For ``fab_rst_n`` it falls at the edge at which the synchronized
reset takes effect (the third clk_fab edge after ``fab_rst_n`` falls), so a beat can still be
accepted at that edge. It is then lost with the flush that follows.

Registers
---------

Writes are committed in their setup cycle, together with the ``pslverr`` decision, and answered in
the first access cycle. Reads are answered one cycle later. An access whose setup cycle falls in
reset is answered from its access phase.

The core sends the status snapshot as 13 slices of 32 bits, one slice per toggle handshake.
A round trip takes 3 pclk cycles, or 4 when a synchronizer resolves late, so every value is at most
13 x 4 + 4 = 56 pclk cycles old. A flush empties the pclk copy, so nothing captured before a core
reset is read after it.

.. list-table::
   :header-rows: 1

   * - Slice
     - Contents
   * - 0
     - ``init_complete`` (31:30), hot (29), ready (28:27), running (26), errors of channel 1 (25:21)
       and 0 (20:16), queue levels of channel 1 (15:8) and 0 (7:0)
   * - 1 to 6
     - ``COMMANDS``, ``REFRESHES``, ``READS``, ``WRITES``, ``EVENTS``, ``OVERFLOWS`` of channel 0
   * - 7 to 12
     - the same for channel 1

The toggles of one ``COMMAND`` write may reach clk_core one cycle apart. Start, stop and clear
therefore leave one cycle after they are taken, so the limits of an Apply written together with
a Start are in use no later than the start pulse.

A write of ``PATTERN_DATA_HI`` copies ``PATTERN_DATA_LO`` and ``PATTERN_ADDR`` into the word in
flight, because the specification lets software write them while ``pattern_busy`` is set. The
staging registers, the snapshot slices and the pattern registers sit behind clock gates. Each gate
is also opened by the reset, which the flops take synchronously.

Readings of the specification
-----------------------------

- ``EVENTS`` counts every event that a channel passed to the merge, including those that the merge
  then dropped and counted in ``OVERFLOWS``. The events that left on ``m_axis`` are the difference.
- ``STATUS.running`` is set while either channel runs.
- The core takes a command toggle within about 4 ns. A command written in the last pclk cycle before
  ``presetn`` takes effect can therefore still be taken, before the link drops it.
- A ``COMMAND`` or ``PATTERN_DATA_HI`` write is judged against ``STATUS.core_reset`` in its setup
  cycle. If the pclk flush starts between that cycle and the next, the write is answered without
  ``pslverr`` and the handshake is dropped by the flush.
