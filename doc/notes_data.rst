Data path notes
===============

These notes cover the unpacker, the pattern and compare units of each channel and the mismatch
merge. They record the interfaces that the plan leaves open and the choices we made where the
interface specification is silent. Where a choice differs from the plan, the reason is given.

Burst timing
------------

Cycle i is the issue cycle of a CAS-2 (``cas_valid`` high), so the CAS-2 is on the port at
c = i + 2. Both units register ``cas_valid`` before any logic uses it, because it comes out of the
issue loop.

- The pattern macro is read in cycles i + 1 to i + 4, one word each, and every word goes straight
  from the macro output into the write-data or expected-data queue.
- A write burst is released from its queue so that ``wrdata_en`` is high in c + ``WRLAT`` to
  c + ``WRLAT`` + 3. ``rddata_en`` is high in c + ``RDLAT`` to c + ``RDLAT`` + 3.
- Both latencies are taken when the burst starts, so an Apply changes only bursts issued after it.
  An Apply that shortens a latency while bursts of that direction are still in flight can make two
  bursts meet on the port, and software must not do that.
- ``WRLAT`` below 4 acts as 4. ``RDLAT`` below 4 acts as 4 and above 24 acts as 24.

Expected-data queue depth
-------------------------

The queue holds 32 words (8 bursts). Word k of a read burst enters at the end of cycle c + k and
leaves when its read word has passed the input register and the compare stage, so at the latest at
the end of c + 30 + k when the PHY returns the burst's last word at c + 32, the specification's
bound. Every word therefore waits up to 30 cycles, and at full read rate one word enters per cycle,
so up to 30 words wait at once. The head and tail compare equal only when the queue is empty, so the
depth must exceed 30, and 32 keeps whole bursts in place. A first version held 40 words for RDLAT
up to 36 and data by c + 40; the specification was narrowed instead, since 32 words cover every
LPDDR4X-3200 read latency with the PHY's own delay and cost 512 fewer flops a channel.

The burst tags (rank, bank, pattern index) are kept per burst place and are valid only while the
head is the first word of its burst. With 30 words waiting, the tail can already write the tag of
the head's place while the head is on the burst's later words, so the compare unit takes the tags
with the first word.

Each pattern unit holds about 3,900 flops, 3,700 of them in the two queues, against 6,200 flops
planned for both units together.

Compare rules
-------------

- The valid inputs are ignored at the first 64 clock edges after the unit's reset is released,
  counted from the first edge that samples the reset high. Split and unexpected pulses are ignored
  in the same window.
- A burst that completes in the cycle of a ``clear`` pulse keeps its old read number in its event,
  and the numbering restarts at 0 for the next burst.
- ``dfi_wrdata`` keeps the last word sent while ``wrdata_en`` is low.

Pattern writes
--------------

A pattern word that arrives while ``running`` is low is held in one register and written in the
first cycle in which no fetch uses the macro, so the burst that is being fetched still reads the
old word. A word that arrives while ``running`` is high is dropped with a ``pattern_write_dropped``
pulse. One held word is enough, because pattern words arrive over a pclk handshake, many clk_core
cycles apart, and a stopped channel fetches for at most the one burst whose CAS-2 was still to go.

Unpacker
--------

The unpacker works directly on the ingest's output register, with two entry positions per beat.
An entry is handed to its channel's expansion register when that register is free or gives its
last record in the same cycle, so each channel makes one record per cycle. Both entries of a beat go
in one cycle when they are for different channels. The second entry never passes a first entry of
the same channel, but it may go before a first entry of the other channel that waits.

- A DELTA with two sub-records is handed over in two steps.
- PAD and a REPEAT with count 0 make no record and wait for nothing.
- A packet start zeroes the base of the next record-making entry of each channel. A REPEAT that is
  still expanding when the next packet begins keeps its own base, which matches decoding the
  entries in order.
- The output register of each channel is also its delta state.

With both queues ready, alternating FULL entries run at one beat per cycle and entries of one
channel at one entry per cycle.

.. list-table:: ``dre_unpack`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk_core and the core reset
   * - ``flush``
     - in
     - 1
     - clears every register in the cycle it is high, and holds ``beat_ready`` low
   * - ``beat_valid``, ``beat_data``, ``beat_first``
     - in
     - 1, 128, 1
     - one beat from the ingest output register, entry 0 in bits 63:0. ``beat_first`` marks the
       first beat of a packet or the first after a flush. All three must come from registers and
       hold while ``beat_valid`` is high and ``beat_ready`` low.
   * - ``beat_ready``
     - out
     - 1
     - the beat is taken at the edge where both are high. It depends on ``beat_data`` and
       ``rec_ready`` in the same cycle.
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - out, out, in
     - 2, 2 x ``record_t``, 2
     - one record per channel (index = channel), taken at the edge where valid and ready are high.
       Valid and data come from registers.

Mismatch merge
--------------

Each channel has one waiting place. A place that is written into the FIFO in a cycle can take a
new event in that same cycle, so an event is dropped only when its place is full and is not being
written. When both places are full, the channel that was not written last is written. The FIFO
pointers are crossing ends, so only the link's clear inputs reset them, as in the ingest, and the
flush inputs stop writing and reading. The waiting places are cleared only by the core reset, so an
event offered during a link flush waits in its place or is dropped and counted. The macro is read at
the head address that the next edge will make, so a beat follows a taken beat without a gap.
``m_axis_tready`` reaches the macro's read address through this choice, within the 1.0 ns that the
port leaves.

.. list-table:: ``dre_mismatch`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clk_core and the core reset
   * - ``core_flush``, ``core_end_clear``
     - in
     - 1
     - the reset link's flush and clear in clk_core
   * - ``event_valid``, ``event_data``
     - in
     - 2, 2 x ``event_t``
     - one event pulse per channel (index = channel) from the compare units
   * - ``event_dropped``
     - out
     - 2
     - one pulse per dropped event, per channel, one cycle after the event
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1
     - clk_fab and the fabric reset
   * - ``fab_flush``, ``fab_end_clear``
     - in
     - 1
     - the reset link's flush and clear in clk_fab
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - out, out, in, out
     - 64, 1, 1, 1
     - the mismatch stream; tvalid and bits 45:0 from registers, bits 63:46 at 0, tlast at 1
