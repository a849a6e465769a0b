Parapet-DRE interface specification
===================================

Parapet-DRE replays a compressed LPDDR4X command trace on the two x16 channels of one die site.
The host streams the trace in on ``s_axis``, the engine expands it into one command queue per channel
and replays each queue in order over DFI at a 1:2 clock ratio. Every command waits until the JEDEC
LPDDR4 timing that it depends on has elapsed. Refresh is inserted on tREFI. Write data and expected
read data come from a pattern memory, and read bursts that differ from their expected data leave as
mismatch events on ``m_axis``. Control, limits and pattern words are written over APB.

This document gives what is seen at the ports and registers of release 1.1. Everything that the
testbench checks is stated here once. Release 1.1 adds the quarter refresh rate for the hottest
temperature range (``CONTROL.hot_rate``); see `Releases`_ for what release 1.0 did. Release 1.2
runs the same function with clk_core at 1066.67 MHz for LPDDR4X-4266 (see
`Speed grade LPDDR4X-4266`_), and release 1.5 adds a stop on the first mismatch to that grade
(``CONTROL.stop_on_mismatch``, see `Stop on mismatch`_).
Commands and timing follow JEDEC LPDDR4 (JESD209-4); its terms (tRCD, tFAW, RL,
WL and so on) are used without definition.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``RANKS``
     - 2 (accepted 1 to 2)
     - ranks tracked per channel; sets the width of ``cs`` and ``cke``
   * - channels
     - 2
     - fixed
   * - banks
     - 8 per rank
     - fixed

Ports
-----

All ports are active high unless their name ends in ``_n``. Every output is driven from a flop of
its clock domain, except ``scan_out`` in shift mode.

.. list-table:: Clocks, resets, test and monitor
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - 800 MHz, the PHY's DFI clock (CK/2). Every DFI port is timed on its rising edge.
   * - ``clk_fab``
     - in
     - 1
     - 500 MHz host fabric clock, asynchronous to the others. Times ``s_axis_*`` and ``m_axis_*``.
   * - ``pclk``
     - in
     - 1
     - 100 MHz APB clock, asynchronous to the others.
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz scan shift clock, used only when ``scan_mode`` is 1.
   * - ``core_rst_n``
     - in
     - 1
     - clk_core domain reset, asynchronous, active low.
   * - ``fab_rst_n``
     - in
     - 1
     - clk_fab domain reset, asynchronous, active low.
   * - ``presetn``
     - in
     - 1
     - pclk domain (APB) reset, asynchronous, active low.
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at every clock root and holds every reset inactive. Static in function.
   * - ``scan_en``
     - in
     - 1
     - shift enable of the scan chains and test enable of every clock gate.
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs. Low in the RTL; the chains are stitched by the implementation flow.
   * - ``tmon_hot``
     - in
     - 1
     - hot flag of the die's thermal monitor, an asynchronous level.

.. list-table:: Trace input, AXI4-Stream slave on clk_fab
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tdata``
     - in
     - 128
     - one beat holds two 64-bit entries: bits 63:0 first, bits 127:64 second.
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat offered.
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted when high together with ``s_axis_tvalid`` at a rising ``clk_fab`` edge.
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a trace packet.

.. list-table:: Mismatch output, AXI4-Stream master on clk_fab
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axis_tdata``
     - out
     - 64
     - one mismatch event in bits 45:0 (see `Mismatch events`_); bits 63:46 are zero.
   * - ``m_axis_tvalid``
     - out
     - 1
     - event offered. Once high it stays high, with stable data, until the beat is taken, and it
       falls without a transfer only when ``fab_rst_n`` is asserted.
   * - ``m_axis_tready``
     - in
     - 1
     - beat taken when high together with ``m_axis_tvalid``.
   * - ``m_axis_tlast``
     - out
     - 1
     - always 1: every event is a packet of one beat.

.. list-table:: APB slave on pclk (APB4 without pprot and pstrb)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - select.
   * - ``apb_penable``
     - in
     - 1
     - access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - 1 write, 0 read.
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - write data.
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid when ``apb_pready`` is high in a read's access phase. Zero otherwise.
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase. Writes take no wait state and reads exactly one. It stays low while
       the APB side is in reset.
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid with ``apb_pready``. See `Register access rules`_.

.. list-table:: DFI, channel C (0 and 1), on clk_core, east edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dfiC_address_p0``, ``dfiC_address_p1``
     - out
     - 6 each
     - CA[5:0] for the first and the second CK of the clk_core cycle.
   * - ``dfiC_cs_p0``, ``dfiC_cs_p1``
     - out
     - RANKS each
     - chip select per rank. A command part raises the rank's bit in p0 only, so ``cs_p1`` is
       always 0.
   * - ``dfiC_cke_p0``, ``dfiC_cke_p1``
     - out
     - RANKS each
     - CKE per rank, equal in both phases (see `Channel enable and CKE`_).
   * - ``dfiC_wrdata_en_p0``, ``dfiC_wrdata_en_p1``
     - out
     - 1 each
     - write data valid in this cycle, equal in both phases.
   * - ``dfiC_wrdata_p0``, ``dfiC_wrdata_p1``
     - out
     - 32 each
     - write data: bits 31:0 and 63:32 of one 64-bit pattern word.
   * - ``dfiC_wrdata_mask_p0``, ``dfiC_wrdata_mask_p1``
     - out
     - 4 each
     - always 0; the engine issues no masked write.
   * - ``dfiC_rddata_en_p0``, ``dfiC_rddata_en_p1``
     - out
     - 1 each
     - read data expected, equal in both phases.
   * - ``dfiC_rddata_w0``, ``dfiC_rddata_w1``
     - in
     - 32 each
     - read data: bits 31:0 and 63:32 of one 64-bit word.
   * - ``dfiC_rddata_valid_w0``, ``dfiC_rddata_valid_w1``
     - in
     - 1 each
     - read data valid. The PHY raises both together. A word is taken in a cycle in which either
       is high; a cycle in which they differ sets the sticky error ``split_valid``.
   * - ``dfiC_init_complete``
     - in
     - 1
     - PHY initialized and trained. While it is low the channel issues no command.

One DFI word is 64 bits: 4 beats of the x16 DQ bus. Byte lane k of a word (bits 8k+7:8k, k = 0 to 7)
is beat k/2 (integer division) and DQ byte k mod 2. One BL16 burst is 256 bits, four consecutive
words, so it takes four clk_core cycles on DFI.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other, but clk_core must run at least as fast
as ``clk_fab`` and ``pclk``. The reset handshakes below rely on it: with ``pclk`` faster than
clk_core, a core reset that overlaps the end of an APB reset can leave the status snapshot one slice
out of step (Model checks, "Reset link model"). In scan mode each clock is replaced by ``scan_clk``
at its root.

Each reset is taken into every clock domain that it affects through a two-flop synchronizer, for
assertion and release alike, so every flop outside the synchronizers is reset synchronously and a
reset takes effect at the second or third edge of each clock. Each reset must stay low for at least
two cycles of its own clock, and every clock must run while any reset is low. Nothing else is
assumed about the width or phase of a reset.

Logic between two domains (the ingest FIFO and the mismatch FIFO between clk_fab and clk_core, the
handshakes between pclk and clk_core) is cleared by a reset of either domain. Its two ends are kept
in step by a four-phase reset handshake: a domain that sees a reset stops its end, keeps its
pointers and toggles frozen and raises a request to the other domain, which stops and clears its own
end and acknowledges only after that end is clear; both ends are then cleared together. Neither end
leaves this state until the request has been acknowledged and withdrawn. So a reset
of any width or phase clears both ends, and neither end sees a stale pointer or toggle from the other
afterwards. Below, "the link is flushing" means this handshake is under way in a domain.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Ports during and after
   * - ``core_rst_n``
     - every clk_core register but the CKE state, which is cleared only once the reset has lasted
       48 ``pclk`` edges (see `Channel enable and CKE`_): both command queues, the unpacker, trackers,
       scheduler (replay stopped), refresh timers, open-row tables, pattern and compare FIFOs, shadow limits and
       configuration (both channels disabled), counters and sticky errors; the ingest FIFO and the
       mismatch FIFO through their links, both ends; every pclk to clk_core handshake, both ends
     - pattern memory contents; the APB staging registers and ``CONTROL``; the beat in the
       ``m_axis`` output register; each rank's ``cke`` and the power-down rules that time its change
     - ``s_axis_tready`` is low while the ingest link flushes. APB accesses to core registers complete
       with ``pslverr``. A command pair whose first part has left on DFI completes with its second part
       in the next cycle, then ``cs`` is 0. Each rank's ``cke`` falls in the first cycle, five or
       more cycles after the reset takes effect, that the rules of `Channel enable and CKE`_
       allow, and stays 0 until the channel is active again. ``rddata_valid`` is ignored while the reset
       lasts and for 64 clk_core cycles after it ends: with cycle 0 beginning at the clk_core edge
       that first samples ``core_rst_n`` high, a valid word is compared again from cycle 65 on. If the
       ingest had accepted part of a packet when the flush began, the beats up to and including the
       next ``tlast`` are accepted and dropped afterwards.
   * - ``fab_rst_n``
     - every clk_fab register, the ``m_axis`` output register included; the ingest FIFO and the
       mismatch FIFO through their links, both ends; the unpacker's delta state and any repeat in
       progress
     - records already in the command queues; everything else in clk_core and pclk
     - ``s_axis_tready`` low and ``m_axis_tvalid`` low while in reset and while the links flush. Events
       in the mismatch FIFO are lost and are not counted. The first beat after the reset starts a new
       packet.
   * - ``presetn``
     - every pclk register: staging limits, ``CONTROL``, ``PATTERN_ADDR``, pattern data, the status
       snapshot; every pclk to clk_core handshake, both ends, so a start, stop, apply, clear or pattern
       word in flight is dropped
     - all clk_core state: shadow limits and configuration, replay, counters
     - ``apb_pready`` low while in reset. An access that begins in the first cycle after ``presetn``
       rises completes normally once the reset has passed the synchronizer.

At power-up ``core_rst_n`` must stay low for at least 50 ``pclk`` cycles with ``pclk`` and
clk_core running, because only then is the CKE state cleared and ``cke`` known (see `Channel enable
and CKE`_).

Note that ``CONTROL`` lives on the APB side, so ``presetn`` alone clears the hot bit, the monitor
enable and the hot rate, and software must write them again.

``STATUS.core_reset`` after ``presetn``. The APB side counts as seeing a core reset until the link
between pclk and clk_core has finished its handshake and three more ``pclk`` cycles have passed.
Let p be the first ``pclk`` edge that samples ``presetn`` high, and let cycle p + k begin at edge
p + k. A read of ``STATUS`` returns the bit as it stands in its first access cycle, the cycle after
the setup phase. With ``core_rst_n`` high, the bit reads 1 up to cycle p + K - 1 and 0 from cycle
p + K on. K depends on how far the handshake got before p:

.. list-table::
   :header-rows: 1

   * - Reset
     - Edges before p
     - K
   * - power-up (both resets low), ``core_rst_n`` sampled high at j edges before p
     - j = 2 or more
     - 8
   * -
     - j = 1
     - 9
   * -
     - j = 0 (both released at p)
     - 10
   * - ``presetn`` alone, sampled low at L edges before p
     - L = 5 or more
     - 8
   * -
     - L = 4
     - 9
   * -
     - L = 3
     - 10
   * -
     - L = 2
     - 11

An edge that samples a reset as it changes counts on whichever side it resolved. The figures are the
same at both clk_core periods and at any phase of clk_core against ``pclk``, because the core side
answers each step of the handshake well within one ``pclk`` cycle. The ``presetn`` rows assume that
the link was idle when ``presetn`` fell, with no core reset in the 16 ``pclk`` cycles before
(Model checks, "Reset link model").

Trace input
-----------

The trace is a sequence of packets, each ended by a beat with ``s_axis_tlast``. A beat carries two
entries, the low 64 bits first. Entries are decoded in order. Each channel keeps the last record that
it produced (its delta state). The delta state of both channels is cleared to all zeros (a DES record
with every field 0) at the start of every packet and by any flush of the ingest link. A packet must
begin with a FULL entry for each channel that it uses; an entry that is decoded against a cleared
state is used as it stands.

.. list-table:: Entry kinds (bits 63:62)
   :header-rows: 1

   * - Code
     - Kind
     - Meaning
   * - 0
     - PAD
     - no record; fills the second half of a beat.
   * - 1
     - FULL
     - one record with every field given.
   * - 2
     - DELTA
     - one or two short records relative to the channel's previous record.
   * - 3
     - REPEAT
     - copies of the channel's previous record with stepped fields.

Bit 61 of every entry other than PAD is the channel.

.. list-table:: FULL entry
   :header-rows: 1

   * - Bits
     - Field
   * - 60:57
     - command
   * - 56
     - rank
   * - 55:53
     - bank
   * - 52:36
     - address (17 bits): row for ACT, column C9..C0 in bits 9:0 for RD and WR, unused otherwise
   * - 35:20
     - gap (16 bits)
   * - 19:12
     - pattern index (8 bits)
   * - 11:0
     - ignored

A DELTA entry holds sub-record A in bits 59:30 and sub-record B in bits 29:0. Bit 60 set means both
are used (A first); clear means only A. A sub-record gives the command, rank, bank and gap as they
stand, and the address and pattern index relative to the channel's previous record.

.. list-table:: DELTA sub-record (30 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 29:26
     - command
   * - 25
     - rank
   * - 24:22
     - bank
   * - 21:12
     - address step, signed 10 bits, added to the previous address modulo 2\ :sup:`17`
   * - 11:6
     - gap, 0 to 63
   * - 5:0
     - pattern step, 0 to 63, added to the previous pattern index modulo 256

.. list-table:: REPEAT entry
   :header-rows: 1

   * - Bits
     - Field
   * - 60:45
     - count, 0 to 65535 (0 makes no record)
   * - 44:29
     - address step, signed 16 bits, added modulo 2\ :sup:`17` for each copy
   * - 28:21
     - pattern step, added modulo 256 for each copy
   * - 20:5
     - gap of each copy
   * - 4:0
     - ignored

A REPEAT makes count records. Each is the channel's previous record with the address and pattern
index stepped and the gap replaced, and each becomes the previous record for the next.

Records of one channel enter its queue in the order of their entries. The two channels are expanded
side by side, so a long REPEAT on one channel holds up the other only when the stream itself puts the
other channel's entries behind it. The unpacker writes at most one record per cycle into each queue;
``s_axis_tready`` falls when the ingest FIFO (64 beats) is full, which happens when a queue is full
and the replay does not drain it. Records stay queued until replayed; the queue is never discarded
except by ``core_rst_n``. Stop and Start do not touch it.

Records and commands
--------------------

.. list-table:: Command codes
   :header-rows: 1

   * - Code
     - Command
     - CA parts
     - Notes
   * - 0
     - DES
     - none
     - waits out its gap, issues nothing
   * - 1
     - ACT
     - ACT-1, ACT-2
     - opens ``address`` in the bank
   * - 2
     - RD
     - READ-1, CAS-2
     - BL16 read, column ``address``; expected data from the pattern memory
   * - 3
     - WR
     - WRITE-1, CAS-2
     - BL16 write, column ``address``; data from the pattern memory
   * - 4
     - PRE
     - PRECHARGE (per bank)
     - closes the bank
   * - 5
     - PREA
     - PRECHARGE (all banks)
     - closes every bank of the rank
   * - 6 to 15
     - reserved
     - none
     - treated as DES

The two parts of a two-part command always issue in consecutive clk_core cycles, and nothing comes
between them. Records issue strictly in queue order, each exactly once. The engine does not check
that the trace itself is legal (an ACT to an open bank is issued as written). A rank bit of 1 with
``RANKS`` = 1 selects rank 0.

Gap. Let t be the clk_core cycle in which the previous record of the channel finished: its last part
left on DFI, or a DES retired. The next record's first part issues no earlier than t + 1 + gap. A DES
retires at exactly t + 1 + gap when its turn has come by then, otherwise as soon as it is the head.
Inserted commands (refresh, the start sequence, re-opening) neither start nor end a gap.

CA encoding
~~~~~~~~~~~

Each part takes one clk_core cycle: ``address_p0`` is the CA word of the first CK, with the rank's
``cs_p0`` bit high, and ``address_p1`` that of the second CK, with ``cs`` low. In cycles without a
part both ``cs`` are 0 and both addresses are 0. V, BL and AP bits are driven 0. The table follows
the LPDDR4 command truth table (JESD209-4, command truth table).

.. list-table:: CA words, bit 5 down to bit 0
   :header-rows: 1

   * - Part
     - p0 (CS high)
     - p1
   * - ACT-1
     - R15 R14 R13 R12 0 1
     - R11 R10 R16 BA2 BA1 BA0
   * - ACT-2
     - R9 R8 R7 R6 1 1
     - R5 R4 R3 R2 R1 R0
   * - READ-1
     - 0 0 0 0 1 0
     - 0 C9 0 BA2 BA1 BA0
   * - WRITE-1
     - 0 0 0 1 0 0
     - 0 C9 0 BA2 BA1 BA0
   * - CAS-2
     - C8 1 0 0 1 0
     - C7 C6 C5 C4 C3 C2
   * - PRECHARGE, per bank
     - 0 1 0 0 0 0
     - 0 0 0 BA2 BA1 BA0
   * - PRECHARGE, all banks
     - 1 1 0 0 0 0
     - 0 0 0 0 0 0
   * - REFRESH, per bank
     - 0 0 1 0 0 0
     - 0 0 0 BA2 BA1 BA0
   * - REFRESH, all banks
     - 1 0 1 0 0 0
     - 0 0 0 0 0 0

Column bits C1 and C0 are not sent; BL16 bursts start at a column that is a multiple of 16 in a
legal trace, and the engine sends C3 and C2 as given.

Timing limits
-------------

Every limit is a count of clk_core cycles (tCKcore = 2 tCK) written over APB into a staging register
and taken into use by Apply (see `Limits, Apply and configuration`_). A limit L between an earlier
command X and a later command Y means that Y's first part issues at least L cycles after the cycle of
X's last part. A limit of 0 acts as 1 (back to back). The limits between two CAS commands
(``T_CCD``, ``T_WTR``, ``T_CAS``, ``T_R2W`` and ``T_RANK``) instead count from X's CAS-2 to Y's
CAS-2, because the CAS-2 fixes when the data is on DQ, and JEDEC's command-to-command spacing of two
READ or WRITE commands is the spacing of their CAS-2 parts. So ``T_CCD`` = 4 lets bursts run back to
back, and a value of 0 to 2 acts as 2. Each value comes from the part's data sheet by
the JEDEC LPDDR4 formula below, with RU() rounding up and every time in tCK first, then
T = RU(tCK count / 2).

.. list-table::
   :header-rows: 1

   * - Register
     - X to Y, scope
     - JEDEC term (in tCK)
   * - ``T_RCD``
     - ACT to RD or WR, same bank
     - RU(tRCD/tCK)
   * - ``T_RP``
     - PRE (per bank) to ACT or REFpb, same bank
     - RU(tRPpb/tCK)
   * - ``T_RPAB``
     - PREA to ACT or REF, every bank of the rank; also loaded into each bank of the rank by the
       refresh and start sequences' PREA
     - RU(tRPab/tCK)
   * - ``T_RAS``
     - ACT to PRE or PREA, same bank
     - RU(tRAS/tCK)
   * - ``T_RC``
     - ACT to ACT, same bank
     - RU(tRC/tCK)
   * - ``T_WRP``
     - WR to PRE or PREA, same bank
     - WL + BL/2 + RU(tWR/tCK) + 1
   * - ``T_RTP``
     - RD to PRE or PREA, same bank
     - BL/2 + max(RU(tRTP/tCK), 8) - 8
   * - ``T_RRD``
     - ACT to ACT, same rank, any bank
     - RU(tRRD/tCK)
   * - ``T_FAW``
     - the fifth ACT after four ACTs, same rank: Y waits for L cycles after the fourth-last ACT
     - RU(tFAW/tCK)
   * - ``T_CCD``
     - RD or WR to RD or WR, same rank
     - tCCD = BL/2
   * - ``T_WTR``
     - WR to RD, same rank
     - WL + BL/2 + RU(tWTR/tCK) + 1
   * - ``T_PPD``
     - PRE or PREA to PRE or PREA, same rank
     - tPPD (4)
   * - ``T_CAS``
     - RD or WR to RD or WR, any rank of the channel; values below 4 act as 4, so that bursts never
       overlap on DQ or on the pattern memory
     - BL/2
   * - ``T_R2W``
     - RD to WR, any rank of the channel
     - RL + RU(tDQSCKmax/tCK) + BL/2 - WL + tWPRE
   * - ``T_RANK``
     - RD or WR to RD or WR of the other rank
     - BL/2 + RU((tDQSCKmax - tDQSCKmin)/tCK) + tRPST
   * - ``T_RFCAB``
     - REFab to any command of the rank
     - RU(tRFCab/tCK)
   * - ``T_RFCPB``
     - REFpb to ACT, same bank
     - RU(tRFCpb/tCK)
   * - ``T_PBR2PBR``
     - REFpb to REFpb, same rank
     - RU(tpbR2pbR/tCK)
   * - ``T_REFI``
     - refresh interval (see `Refresh`_)
     - tREFI, or tREFIpb in per-bank mode

Refresh commands are gated like trace commands. REFab needs every bank of its rank ready for ACT
(past ``T_RP``, ``T_RPAB``, ``T_RC`` and ``T_RFCPB``) and the rank past ``T_RFCAB``. REFpb needs its
bank ready for ACT and the rank past ``T_RFCAB``, ``T_PBR2PBR``, ``T_RRD`` and ``T_FAW``, as an ACT
does; it loads ``T_RFCPB`` into its bank's ACT counter and counts as an ACT for ``T_RRD`` and
``T_FAW``.

A PRE to a bank that the engine knows to be closed, and a PREA, also wait until every closed bank
that they address is ready for ACT, so that no precharge reaches a bank inside tRFCpb or cuts a
running ``T_RFCPB`` short. Every precharge, replayed or inserted, loads ``T_PPD`` and ``T_RP`` (or
``T_RPAB`` into every bank of the rank for PREA).

A counter loaded with limit L in the cycle of a command's last part lets the gated command's first
part issue L cycles later and not one cycle earlier. Every counter that a two-part command affects
is loaded in the cycle of its second part, and the gap starts there too.

Limits, Apply and configuration
-------------------------------

Limits and ``CONFIG`` are written into staging registers on pclk. ``COMMAND.apply`` carries all of
them to shadow registers on clk_core through one toggle handshake, and the core takes all of them in
one cycle. Every check made in a later cycle uses the new values; counters that are already running
keep the value that they were loaded with until a command issued after the Apply loads them again; a
shortened limit then also ends an earlier command's wait. Apply is accepted while the replay runs. While an apply
is in flight (``STATUS.apply_busy``), writes to the staging registers are refused with ``pslverr`` so
the values in transit stay stable. After ``core_rst_n`` every shadow register is 0, so both channels
are disabled until the first Apply.

Channel enable and CKE
~~~~~~~~~~~~~~~~~~~~~~

``cke`` of rank r is 1 while the channel is active and ``CONFIG.rank_enable[r]`` is set, as soon as
the power-down rules below allow it, and 0 otherwise. A channel is active while its
``CONFIG.channel_enable`` bit is in use, ``dfiC_init_complete`` is high and at least 64 cycles have
passed since the core reset ended, so that no read of the new replay can return inside the window in
which read data is ignored. It is ready when it is active and its start sequence has finished since
it last became active. A channel that stops being active finishes any command pair under way and
issues nothing more.

A rank whose ``cke`` is to change takes no new command part, and its ``cke`` changes in the first
cycle k that meets every rule below. Here c is the cycle of a CAS-2 to the rank on DFI, and p that of
any command part to it. ``RDLAT`` and ``WRLAT`` in the table are those that the CAS-2's data uses,
and ``T_WRP`` is the one that it loads into its counters (see ``COMMAND.apply``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Condition
     - JEDEC LPDDR4 term
   * - any change after a READ
     - k >= c + ``RDLAT`` + 9
     - tRDPDEN, with tDQSCKmax 3.5 ns
   * - any change after a WRITE
     - k >= c + max(``T_WRP``, ``WRLAT`` + 5) + 1
     - tWRPDEN
   * - any change after a command part
     - k >= p + 3
     - tCMDCKE
   * - any change after the last one, in cycle q
     - k >= q + 8
     - tCKE
   * - any command part after a change in cycle k
     - no earlier than k + 8
     - tXP after a rise

A change also needs three cycles in a row in which the rank takes no new part, because its ``cke``
is to change or it is within tXP of the last change, so ``cke`` falls seven cycles after
``init_complete`` falls when no rule above holds it longer. The
counts are legal at every clk_core period down to 0.9375 ns, where 7.5 ns is 8 cycles. A trace
command to a rank whose ``rank_enable`` bit is clear is sent as written, with that rank's ``cke``
low. A core reset counts as the channel ceasing to be active, so every rule above holds while the
reset lasts and ``cke`` stays 0 from its fall until the channel is active again. The other resets
and ``dfiC_init_complete``, alone or together with it, change nothing in this state. Once ``pclk``
has sampled ``core_rst_n`` low at 48 edges in a row (at least 470 ns at 100 MHz), the CKE state of
both channels is cleared, with ``cke`` 0. The longest hold and the change after it end within 270
clk_core cycles of the last CAS-2 before the reset (337.5 ns at 1.25 ns, 253 ns at 0.9375 ns), so
the clear finds every ``cke`` at 0 already and changes nothing, with ``pclk`` at up to 139 MHz. The
clear gives the state its first value after power-up.

Start sequence
~~~~~~~~~~~~~~

The start sequence issues PRECHARGE all banks to each enabled rank, rank 0 first, each when legal.
Every bank that is open is marked for re-opening with its row kept in the open-row table, exactly as
a refresh precharge does (see `Refresh`_), and marks already set are kept. It runs in two cases.

- When a channel becomes ready (enabled by an Apply while ``init_complete`` is high, or
  ``init_complete`` rising while it is enabled), the sequence first loads every limit counter of the
  channel with its full limit, as if every kind of command had just been issued to every bank and
  rank, so that any operation begun before a reset has ended. With ``RANKS`` = 1 only this load uses
  ``T_RANK``. The sequence's PREA replaces the load in the ACT counter of each bank that it closes with
  ``T_RPAB``. Neither refresh nor replay issues anything until this sequence has finished. After ``core_rst_n`` the table is empty, so nothing is
  re-opened, and the first command of a channel is the PREA of this sequence, at least ``T_RFCAB``
  cycles after the channel's conditions were met.
- At each Start of a ready channel, without the counter load: the counters are exact, because the
  channel has issued every command since it became ready. A refresh round that is pending goes
  first, so Starts cannot postpone refresh.

With no rank enabled the sequence is empty, and the channel is ready in the cycle after the load.

Start and Stop
~~~~~~~~~~~~~~

``COMMAND.start`` starts the replay of both channels, and is ignored while the replay runs. Each
ready channel runs its start sequence and then replays its queue from its head. A channel that becomes
ready while the replay runs does the same. ``COMMAND.stop`` ends the replay: each channel finishes the
command pair under way, if any, and issues no further trace command. Records stay in the queue, and
the next Start continues from the head. Refresh goes on while stopped, and the data of bursts already
issued completes. A start sequence under way completes after a Stop. Stop holds the head whatever its command, so a DES retires only while the replay
runs.

Start timing
~~~~~~~~~~~~

The core takes a ``COMMAND`` write at the ``pclk`` edge that ends its setup phase, not at the end of
its access phase. The Start toggle then passes the two-flop synchronizer into clk_core, and the
pending register (the pulse leaves one cycle after its toggle is taken), the command pulse, the
scheduler, the issue register and the DFI register each add one cycle. Let that
setup edge fall in clk_core cycle m, and the edge that ends the access phase in cycle n = m + d.
The first command after the Start leaves DFI in cycle m + 7, or in m + 8 when the first synchronizer
flop resolves late, which is n - d + 7 or n - d + 8. One ``pclk`` cycle is 8 clk_core cycles at
1.25 ns, so d is always 8. At 0.9375 ns it is 10.67 cycles, so d is 10 when the setup edge falls in
the first 0.3125 ns of its clk_core cycle and 11 otherwise. Counted from the end of the access phase
the window is:

.. list-table::
   :header-rows: 1

   * - clk_core period
     - d
     - Earliest
     - Latest
   * - 1.25 ns (releases 1.0 and 1.1)
     - 8
     - n - 1
     - n
   * - 0.9375 ns (LPDDR4X-4266)
     - 10
     - n - 3
     - n - 2
   * - 0.9375 ns (LPDDR4X-4266)
     - 11
     - n - 4
     - n - 3
   * - either
     -
     - n - 4
     - n

So the first command can leave before ``apb_pready`` ends the write. The window holds for a Start
that is taken (no ``pslverr``, replay stopped) on a ready channel. The first command is then the
start sequence's PREA to the lowest enabled rank. With both ranks enabled, the PREA to rank 1
follows when it is legal, at the earliest one cycle later. A DES that Stop held at the head issues
nothing and retires no earlier than the cycle after the sequence's last PREA, so the record behind
it is never the first command, and its gap counts from that DES. Two things move the first command
past the window, and nothing else does:

- its own limits (``T_PPD``, ``T_RFCAB`` of the rank, and ``T_RAS``, ``T_WRP``, ``T_RTP`` or the
  ACT limits of a closed bank): the PREA then leaves in the first cycle in which they are met;
- a refresh round that is pending when the scheduler takes the Start (cycle m + 5, or m + 6 when
  the flop resolves late): the round goes first, and its first command is then the first command
  after the Start.

A Start written while a start sequence of the channel is still pending, one begun on becoming
ready or one that an earlier Start began and that completes after a Stop, may share that sequence,
whose PREA follows the rules of `Start sequence`_ instead. The Start shares it
when that sequence's last PREA leaves DFI in cycle m + 6 or later (m + 7 when the flop resolves
late). Otherwise the Start runs a sequence of its own.

Latency of each request
~~~~~~~~~~~~~~~~~~~~~~~

The other ``COMMAND`` bits and ``CONTROL`` pass the same synchronizer as Start. With m the clk_core
cycle of the setup edge as in `Start timing`_, the table gives the cycles in port terms, the figure in
parentheses for a first synchronizer flop that resolves late. c is the cycle in which a burst's CAS-2
is on ``dfiC_address``, and r the cycle in which its last read word is valid on ``dfiC_rddata`` (the
cycle whose closing edge samples it).

.. list-table::
   :header-rows: 1

   * - Request
     - Takes effect
   * - ``COMMAND.apply``
     - The core uses the new limits and ``CONFIG`` from cycle m + 3 (m + 4). A command part that leaves
       DFI in cycle m + 5 (m + 6) or later loads its counters with the new limits. The first CAS-2 to
       use the new ``WRLAT`` or ``RDLAT`` is the first with c >= m + 4 (m + 5).
   * - ``COMMAND.stop``
     - The stop pulse comes in cycle m + 4 (m + 5). The last first part of a trace command leaves DFI
       in cycle m + 6 (m + 7) and its second part in m + 7 (m + 8).
   * - ``COMMAND.clear``
     - The clear pulse comes in cycle m + 4 (m + 5), and the counters and sticky errors are 0 from
       cycle m + 5 (m + 6), as the status snapshot then carries them to ``pclk``. Read numbering
       restarts at 0 with the first burst whose r >= m + 3 (m + 4).
   * - counting
     - ``WRITES`` counts a write burst at the edge that ends cycle c + ``WRLAT`` + 1, and ``READS`` a
       read burst at the edge that ends cycle r + 4. A count made at the edge that ends cycle m + 4
       (m + 5) or earlier is cleared. So a burst with r = m + 1 or m + 2 (m + 2 or m + 3) keeps its
       old read number but counts after the clear.
   * - ``CONTROL.hot``, ``CONTROL.follow_monitor``
     - The refresh timer compares with the new interval from cycle k + 3 (k + 4), k being the cycle of
       the ``CONTROL`` write's setup edge.
   * - ``CONTROL.hot_rate``
     - From cycle k + 2 (k + 3).
   * - ``tmon_hot``
     - From cycle t + 3 (t + 4), t being the cycle whose closing edge first samples the new level.

Each bit resolves in its own synchronizer flop, and ``hot_rate`` has one register fewer than the hot
state. Bits written together therefore take effect up to two cycles apart, one cycle when their flops
resolve alike, and for those cycles the timer uses the interval of the mixed setting, for example
``T_REFI`` / 2 for a cycle when ``hot`` and ``hot_rate`` are cleared together.

Stop on mismatch
~~~~~~~~~~~~~~~~

Release 1.5 (the LPDDR4X-4266 grade) adds ``CONTROL.stop_on_mismatch`` (bit 3, read-write, reset 0;
``presetn`` clears it with the rest of ``CONTROL``). In releases 1.0 to 1.4 bit 3 reads 0 and a write
to it is ignored. The bit passes a two-flop synchronizer into clk_core like the other ``CONTROL``
bits. While it is set, the first mismatch event made by either channel stops the replay of both
channels, as ``COMMAND.stop`` does (see `Start and Stop`_). An event counts whether it is then sent
on ``m_axis`` or dropped at the merge; it is the event that ``EVENTS`` counts. With the bit clear the
block behaves as release 1.4 in every cycle.

Latency. Let r be the clk_core cycle in which the last word of the failing burst is valid on
``dfi_rddata`` (the cycle whose closing edge samples it), and e = r + 3 the cycle in which the
channel makes the event. The stop reaches both schedulers as a stop pulse in cycle e + 2, so the
scheduler can take a trace command up to cycle e + 2 and takes none from cycle e + 3 on. A trace
command taken in cycle e + 2 leaves DFI with its first part in cycle e + 4 and, if it has two parts,
its second part in cycle e + 5. Counted from e to the first part of the last trace command that can
still issue, the latency is 4 cycles at the least and at the most (7 from r); no first part of a
trace command leaves DFI in cycle e + 5 or later, and no part at all from e + 6 on. The latency does
not depend on the clock period. Both channels stop in the same cycle, whichever channel made the
event, and two events in one cycle (one from each channel) make one stop.

What goes on while stopped:

- Commands already issued complete: the second part of a two-part command taken by cycle e + 2
  issues. A re-open ACT taken by cycle e + 2 issues, but the RD or WR that it serves is a trace
  command and waits for the next Start. Reads already issued return and are compared as usual; each
  further mismatching burst makes its event, counted in ``EVENTS`` and sent or dropped as usual, and
  gives a further stop pulse, which changes nothing while the replay is stopped.
- Refresh goes on while stopped, as after ``COMMAND.stop``.
- Records stay in the queues, and the next Start continues from the head.

Telling a stop by mismatch from a Stop. The block keeps no flag of its own for the cause. Software
that has not written ``COMMAND.stop`` since its last Start and reads ``STATUS.running`` = 0 while a
channel's ``EVENTS`` counter has grown since that Start knows that a mismatch stopped the replay.
``STATUS.stop_busy`` is set only by a written Stop. The first failing burst is the first event of
either channel on ``m_axis`` after the Start (or, if it was dropped, the one that ``OVERFLOWS``
counts); the bursts that follow it are those already issued when the stop took effect.

A Start while the bit is set. The Start's pulse reaches the scheduler in cycle m + 4 (m + 5 when the
first synchronizer flop resolves late), m as in `Start timing`_, and the scheduler acts on it from
the next cycle. The event of cycle e gives its stop pulse in e + 2.

- With the replay stopped, an event made in cycle m + 2 or earlier (m + 3 when the flop resolves
  late) does not stop the new replay, and an event made in any later cycle stops it, even when its
  burst was read before the Start.
- With the replay running, the Start is ignored. An event made in cycle m + 1 or earlier (m + 2 when
  late) stops the replay, and the Start then starts it again. A later event leaves it stopped.

Software that restarts after a stop by mismatch waits until the reads already issued have been
compared (``READS`` no longer grows) before it writes the Start.

The bit set or cleared while the replay runs. A write of ``CONTROL`` is taken at the ``pclk`` edge
that ends its setup phase, as a write of ``COMMAND`` is. Let k be the clk_core cycle in which that
edge falls. Events made in cycle k + 1 or later (k + 2 when the first synchronizer
flop resolves late) use the new value; events made in cycle k or earlier use the old one. Setting
the bit stops nothing by itself: only an event made after it has taken effect stops the replay.

Each reset alone while the bit is set:

- ``core_rst_n``: the replay stops with the reset, as in `Clocks and resets`_, and no stop pulse
  leaves while the core is in reset or its link flushes. ``CONTROL`` keeps the bit, so after the
  reset the next Start runs with it set, and the first event after that Start stops the replay.
- ``fab_rst_n``: nothing changes in clk_core; events are still made and counted, so an event made
  while the fabric side is in reset (its event then lost at the merge) still stops the replay.
- ``presetn``: clears ``CONTROL``, the bit included. The clk_core side holds its stop pulse low while
  the pclk to clk_core link flushes. An event made after ``presetn`` falls and before the cleared bit
  has passed the synchronizer may still stop the replay; an event made after that stops nothing until
  software sets the bit again.

An access in the first cycle after each reset ends follows the rules of `Clocks and resets`_: after
``presetn``, a write of ``CONTROL`` that begins in the first ``pclk`` cycle after ``presetn`` rises
completes once the reset has passed the synchronizer and sets the bit, which reads back at once;
after ``core_rst_n`` or ``fab_rst_n`` alone, ``CONTROL`` is read and written as at any time.

Refresh
-------

Refresh runs on every ready channel, whether the replay is started or stopped. Each channel has one
interval timer. The die is hot while ``CONTROL.hot`` is set or while both ``CONTROL.follow_monitor``
and ``tmon_hot`` are high. The effective interval, rounded down, is:

.. list-table::
   :header-rows: 1

   * - Die
     - ``CONTROL.hot_rate``
     - Effective interval
     - JEDEC LPDDR4 refresh rate (MR4)
   * - not hot
     - either
     - ``T_REFI``
     - 1x tREFI
   * - hot
     - 0
     - ``T_REFI`` / 2
     - 0.5x tREFI
   * - hot
     - 1
     - ``T_REFI`` / 4
     - 0.25x tREFI

Each of ``CONTROL.hot``, ``CONTROL.follow_monitor``, ``CONTROL.hot_rate`` and ``tmon_hot`` passes a
two-flop synchronizer into clk_core first. The timer counts cycles since the last refresh fell due
and raises a due flag when the count is greater than or equal to the effective interval, so a change
of interval takes effect within the current interval. An effective interval of 0 acts as 1: a
refresh falls due in every cycle.

When a refresh falls due, a round gives one REFRESH to every rank whose ``CONFIG.rank_enable`` bit
is set, lowest rank first:

- all-bank mode (``CONFIG.per_bank_refresh`` = 0): PREA to the rank if any of its banks is open, then
  REFRESH all banks;
- per-bank mode: the next bank of the rank in round-robin order 0 to 7 (starting at 0 after a core
  reset); PRECHARGE to that bank if it is open, then REFRESH per bank.

The ranks of a round are read from the ``rank_enable`` in use when each of its commands issues, so a
round follows an Apply that changes the bits:

- a rank enabled while a round is pending is served by that round in rank order, unless the round
  has already ended;
- a rank disabled while a round is pending is not served. A round whose remaining ranks are all
  disabled ends without a further REFRESH and leaves the count of pending rounds. This also holds
  between a refresh precharge and its REFRESH: the REFRESH is dropped, the bank keeps its mark and
  the rank's round-robin pointer does not advance;
- while no rank is enabled, no refresh falls due and pending rounds are kept. The interval timer
  runs on meanwhile, so a round falls due as soon as a rank is enabled once the interval has passed.
  Pending rounds are issued to the ranks enabled later, rank 0 first.

No refresh command reaches a rank whose bit is clear, also in the cycle in which an Apply clears it.

A due refresh takes priority over the queue head in the first cycle in which no two-part command is
open, so it never splits a pair, and holds the head (a DES included) until the round's last REFRESH
has issued, also while that REFRESH or its precharge waits for limits, except while a waiting PREA
holds the rank's per-bank refresh (below). Each refresh command waits for its own limits like any
other command. One exception keeps the replay from starving: while the replay runs, a refresh round that
is pending when a re-open ACT issues, or falls due after it, waits until the RD or WR that the ACT
serves has issued.

Precharge and per-bank refresh. No precharge reaches a bank inside tRFCpb, since JEDEC LPDDR4 makes
a bank under per-bank refresh inaccessible for tRFCpb. When the effective interval is shorter than
``T_RFCPB`` (the quarter rate with JEDEC values, 97 against 112 cycles at LPDDR4X-3200), each round
would give the rank a new REFpb before the last one ends, and a PREA would never issue. So while a
PREA of the queue head (its gap elapsed and the replay running) or of a start sequence waits for a
closed bank of its rank, that rank's next per-bank refresh is held, and the head uses the cycles that
the round would have taken. The hold starts up to two cycles after the PREA begins to wait, ends up
to two cycles after it issues, and never separates a refresh precharge from its REFpb.

The hold reads the count of pending rounds, in which a round counts from the cycle after it falls
due to the cycle after its last REFRESH is issued. When the count reaches 4, in the cycle after the
fourth round falls due, the hold ends, and it is not applied again until the count is 0. Refresh
then takes priority until every pending round has issued. The first REFRESH that can be held again is one that would leave DFI two cycles or more
after the last REFRESH of those rounds. A PREA held back by these rounds then gets a hold that lasts
until the banks that they refreshed are past ``T_RFCPB``, because at most 3 more rounds fall due in
``T_RFCPB`` cycles while the effective interval is at least ``T_RFCPB`` / 3.

Every command stays legal: the PREA still waits for ``T_RFCPB``, ``T_RP``, ``T_RPAB`` and ``T_RC``
of every closed bank, and the held refresh waits for its own limits after the PREA. A PRE of one
bank needs no hold, because that bank's next REFpb comes eight rounds later, and in all-bank mode
nothing is held, because REFab loads no bank counter.
If a round of refreshes is still pending when the next one falls due, the next round is counted and
issued after it. Up to 8 rounds may be pending; beyond that the count saturates and the sticky error
``refresh_overrun`` is set. A round whose last REFRESH issues in the cycle in which the next one falls
due no longer counts toward the 8.

Limit cases of the interval:

- ``T_REFI`` below 4 with the die hot and ``hot_rate`` set gives an interval of 0, and ``T_REFI`` from 4
  to 7 one of 1. Either way a refresh falls due in every cycle, so rounds pile up at once, the count
  saturates at 8 and ``refresh_overrun`` is set, as for ``T_REFI`` of 0 or 1 at the other rates.
- ``hot_rate`` set in mid-interval while hot: if the timer's count has already reached ``T_REFI`` / 4,
  the refresh falls due as soon as the new bit has passed the synchronizer; otherwise ``T_REFI`` / 4
  cycles after the last one.
- ``hot_rate`` cleared in mid-interval while hot: the count goes on, and the next refresh falls due
  ``T_REFI`` / 2 cycles after the last one (``T_REFI`` if the die is no longer hot).
- Refresh overrun at the quarter rate follows the same rule as at the other rates: up to 8 rounds
  pending, then ``refresh_overrun``.
- ``presetn`` alone while ``hot_rate`` is set clears it together with ``CONTROL.hot`` and
  ``follow_monitor``, so the die is no longer hot and the interval returns to ``T_REFI`` once the
  cleared bits have passed the synchronizer.
- ``core_rst_n`` alone keeps ``CONTROL``: after the reset the timer restarts from 0 and uses the quarter
  interval again from the first refresh while the die is hot.
- ``fab_rst_n`` alone changes nothing in refresh or ``CONTROL``.
- An APB access in the first cycle after any reset ends completes as stated under `Clocks and resets`_.
  A read of ``CONTROL`` then returns the value written before a core or fabric reset, and 0 after
  ``presetn``. ``ID`` reads 0x44524522 (with ``RANKS`` = 2) at any time, and 0x44524532 in
  release 1.5.

Open-row table. For every bank the channel keeps whether it is open and its row, from the ACT, PRE
and PREA commands that it issued. When a refresh or start sequence precharges an open bank, that bank's
row is marked for re-opening. A replayed RD or WR to a marked bank is preceded by ACT with the saved row
(counted as an inserted command), which clears the mark. The re-open ACT is part of the replay: it
waits for the head's gap, is held by Stop, and counts as an ACT for every limit. A replayed PRE to a marked bank is issued as
written (a legal precharge of an idle bank) and clears the mark; a replayed PREA clears the marks of
its rank, and a replayed ACT to a marked bank clears its mark. The replay order of trace commands
never changes.

Data path
---------

Pattern memory. Each channel has 256 pattern words of 64 bits. A RD or WR with pattern index p uses
the four words p, p+1, p+2, p+3 (modulo 256) as the four DFI words of its burst, in that order.
Pattern words are written over APB (see `Registers`_) and only while the replay is stopped; a word
that reaches the core while its channel's replay runs is dropped and sets the sticky error
``pattern_write_dropped``. Words are never read back over APB.

Write data. Let c be the cycle in which a WR's CAS-2 is on ``dfiC_address``. ``wrdata_en`` is high in
cycles c + ``WRLAT`` to c + ``WRLAT`` + 3, with words p to p+3 on ``wrdata``. ``WRLAT`` must lie
between 4 and 15.

Read data. For a RD, ``rddata_en`` is high in cycles c + ``RDLAT`` to c + ``RDLAT`` + 3. ``RDLAT``
must lie between 4 and 24. The PHY returns the four words of each burst, in issue order, with
``rddata_valid``, no later than 32 cycles after c; words may come in any cycles, with gaps. Each valid
word is compared with the next expected word. A valid word with no expected word outstanding is
dropped and sets the sticky error ``unexpected_read_data``. Inserted refreshes carry no data, so they
never move this alignment.

Mismatch events
~~~~~~~~~~~~~~~

Read bursts are numbered per channel from 0, counting every compared burst, since the last core reset
or ``COMMAND.clear``. A burst whose four words differ from their expected words in any byte makes one
event. The lane mask has bit k set if byte lane k differed in any of the four words; the word mask
has bit i set if word i of the burst differed.

.. list-table:: Event, ``m_axis_tdata`` bits
   :header-rows: 1

   * - Bits
     - Field
   * - 45
     - channel
   * - 44
     - rank
   * - 43:41
     - bank
   * - 40:33
     - pattern index p of the READ
   * - 32:25
     - lane mask
   * - 24:21
     - word mask
   * - 20:0
     - read sequence number, modulo 2\ :sup:`21`

Each channel holds at most one event waiting for the merge. In each cycle the merge writes one
waiting event into the 32-entry mismatch FIFO; when both channels have one waiting, the channel whose
event was not the last one written goes first. An event that finds its channel's waiting place still
full is dropped and counted in ``OVERFLOWS`` and the sticky error ``event_overflow``. The events of
each channel leave on ``m_axis`` in the order of their bursts. The peak is one event per channel every
four cycles, below both the FIFO's write rate and the stream's drain rate, so events are lost only while
``m_axis_tready`` is held low. In the LPDDR4X-4266 grade the drain rate is below that peak (see
`Limits on use`_).

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Unlisted bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:8 0x445245, 7:4 version (1 in release 1.0, 2 in releases 1.1 to 1.4, 3 in release 1.5),
       3:0 ``RANKS``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0 hot, 1 follow_monitor, 2 hot_rate, 3 stop_on_mismatch (release 1.5)
   * - 0x008
     - ``COMMAND``
     - WO (reads 0)
     - 0 start, 1 stop, 2 apply, 3 clear (counters, sticky errors and read sequence numbers)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 start_busy, 1 stop_busy, 2 apply_busy, 3 clear_busy, 4 pattern_busy, 5 core_reset,
       6 running, 9:8 channel ready, 10 hot (as the core uses it), 13:12 ``init_complete``
   * - 0x010
     - ``ERRORS``
     - RO, core
     - sticky, per channel C at bits 8C+: 0 unexpected_read_data, 1 pattern_write_dropped,
       2 split_valid, 3 event_overflow, 4 refresh_overrun
   * - 0x014
     - ``QUEUE_LEVEL``
     - RO, core
     - 7:0 records queued on channel 0 (0 to 128), 23:16 on channel 1
   * - 0x040
     - ``CONFIG``
     - RW, staged
     - 1:0 channel_enable, 2 per_bank_refresh, 5:4 rank_enable (bit 5 reads 0 when ``RANKS`` = 1)
   * - 0x044 to 0x088
     - limits
     - RW, staged
     - in this order, 8 bits each unless noted: ``T_RCD``, ``T_RP``, ``T_RPAB``, ``T_RAS``,
       ``T_RC``, ``T_WRP``, ``T_RTP``, ``T_RRD``, ``T_FAW``, ``T_CCD``, ``T_WTR``, ``T_PPD``,
       ``T_CAS``, ``T_R2W``, ``T_RANK``, ``T_RFCAB`` (10 bits), ``T_RFCPB`` (10 bits), ``T_PBR2PBR``
   * - 0x08C
     - ``T_REFI``
     - RW, staged
     - 15:0
   * - 0x090
     - ``WRLAT``
     - RW, staged
     - 3:0
   * - 0x094
     - ``RDLAT``
     - RW, staged
     - 5:0
   * - 0x0A0
     - ``PATTERN_ADDR``
     - RW
     - 7:0 word index, 8 channel
   * - 0x0A4
     - ``PATTERN_DATA_LO``
     - RW
     - bits 31:0 of the word
   * - 0x0A8
     - ``PATTERN_DATA_HI``
     - RW, core on write
     - bits 63:32; a write sends the word {HI, LO} to the addressed channel and index, then
       increments ``PATTERN_ADDR`` bits 7:0 (modulo 256)
   * - 0x100 + 0x40 C
     - counters of channel C
     - RO, core
     - +0x00 ``COMMANDS`` (trace commands issued, DES excluded), +0x04 ``REFRESHES`` (REFRESH
       commands), +0x08 ``READS`` (bursts compared), +0x0C ``WRITES`` (write bursts sent),
       +0x10 ``EVENTS`` (events made, one per mismatching burst, whether sent or dropped),
       +0x14 ``OVERFLOWS`` (those of them dropped at the merge); 32 bits, wrapping

Staged registers and ``CONTROL`` reset to 0. The core registers (``ERRORS``, ``QUEUE_LEVEL``, the
counters and the running, ready, hot and ``init_complete`` bits of ``STATUS``) are read from a snapshot
that the core sends over a toggle handshake continuously; a value read is at most 64 pclk cycles old.

Register access rules
~~~~~~~~~~~~~~~~~~~~~

An access completes with ``pslverr`` high, and changes nothing, when:

- its address is not listed, or it writes a read-only register;
- it writes ``COMMAND`` with both start and stop set, or with a bit whose handshake is busy;
- it writes a staging register (0x040 to 0x094) while ``apply_busy`` is set;
- it writes ``PATTERN_DATA_HI`` while ``pattern_busy`` is set;
- it writes ``COMMAND`` or ``PATTERN_DATA_HI``, or reads a core register, while the core is in reset
  or its link is flushing (``STATUS.core_reset``); such a read returns 0.

``STATUS`` can always be read. Busy bits clear when the core has taken the request, within about 10
pclk cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - both channels produce a mismatch event in one cycle
     - both are kept; the merge writes them in turn, the channel whose event was not the last one
       written first
   * - a refresh falls due while the head is legal
     - the refresh sequence wins, unless a two-part command is open
   * - a refresh falls due between ACT-1 and ACT-2, or between READ-1 or WRITE-1 and CAS-2
     - the second part issues first, then the refresh sequence
   * - refresh precharges a bank that the head needs
     - the head's RD or WR is preceded by ACT with the saved row
   * - Start issues PREA while the trace has rows open
     - the rows are re-opened before the RD or WR that needs them
   * - a pattern word arrives while its channel replays
     - dropped, ``pattern_write_dropped`` set
   * - a pattern word arrives while a stopped channel still fetches words for its last bursts
     - written after the last fetch
   * - Apply arrives while the replay runs
     - taken between two cycles; commands checked from the next cycle on use the new limits
   * - Apply and Start requested in one ``COMMAND`` write
     - the apply is taken first
   * - the unpacker writes a queue address that the head is reading
     - never happens: a record written into an empty queue is read one cycle later
   * - a register-file read and write of one address in the same cycle
     - never happens by design; the memory models stop the simulation with an error
   * - an APB access during a core reset
     - ``pslverr`` for core registers; other registers work normally
   * - a core reset while a beat is offered on ``s_axis``
     - ``tready`` falls at a clk_fab edge before the ingest's clk_fab logic is cleared; a beat taken
       before that is part of the flushed packet
   * - a core reset while ``m_axis`` holds a beat
     - the beat stays offered until it is taken
   * - the ingest FIFO and a packet boundary at a core reset
     - only the rest of a packet that was under way is dropped; a reset between packets drops nothing
       that comes after it
   * - a short core reset and a handshake toggle in flight
     - the four-phase reset handshake clears both ends, so no false Start, Stop, Apply or pattern
       word can appear

Throughput
----------

Each channel issues at most one command part per clk_core cycle and transfers one 64-bit word per
cycle in each direction. With every limit met and the queue not empty, the engine adds no idle cycle:
a record whose limits and gap are met in cycle t issues in cycle t. The unpacker writes up to one
record per channel per cycle. At 800 MHz the peaks are 2,000 CA command parts per 1,000 clk_core
cycles over both channels and 12,800 MB/s of DFI data over both channels. The unpacker takes the
entries of one channel at one per cycle whatever their pairing in a beat: a beat whose two entries
are for one channel is taken in two cycles, and the next beat follows without an idle cycle.

Latency of a record. On a started channel whose queue is empty, the first CA part of the first record
of a beat is on DFI at the 12th clk_core edge after the ``clk_fab`` edge that accepts the beat,
counting the first clk_core edge after it as the first, or at the 13th when the write pointer's
synchronizer resolves late. That is 11 to 12 clk_core cycles (13.8 to 14.8 ns at 1.25 ns with
``clk_fab`` at 2 ns, 10.5 to 11.2 ns at 0.9375 ns), whatever the ratio of the two clocks.

Speed grade LPDDR4X-4266
------------------------

Release 1.2 runs the release 1.1 function with clk_core at 0.9375 ns (1066.67 MHz). CK is
2133 MHz and DFI stays at 1:2, so one clk_core cycle is still 2 tCK. Ports, registers and every
rule in cycles are those above. The peaks become 8,533 MB/s of DFI data per channel, 17,066 MB/s
over both channels, and 2,000 CA command parts per 1,000 clk_core cycles.

Latencies. The DRAM counts RL and WL in tCK from the last edge of CAS-2, the second CK of cycle c.
We take a PHY whose command path, write data path and read enable path have equal delay. Then
``WRLAT`` = WL/2 and ``RDLAT`` = RL/2. The one tCK between the two edges of CAS-2 and tDQSS (0.75 to
1.25 tCK) are left to the PHY's write leveling, and tDQSCK to its read gate training. tDQSCK also
counts against the read window below. A PHY whose write data path is d cycles longer than its
command path needs ``WRLAT`` smaller by d, and the same holds for ``RDLAT`` and its read enable path.

Read data must be back within 32 cycles of c. The last beat of a burst leaves the DRAM
1 + RL + tDQSCK + BL/2 tCK after the start of cycle c. With tDQSCK at its largest (3.5 ns, 7.5 tCK)
that is 26.2 cycles with DBI off and 28.2 cycles with DBI on. The PHY's command delay and its read
return (DQ to ``rddata_valid``) together must therefore stay within 5.7 cycles (5.4 ns) with DBI
off and 3.7 cycles (3.5 ns) with DBI on.

The JEDEC settings of the bin (1866 to 2133 MHz, x16) and what the grade covers:

.. list-table::
   :header-rows: 1

   * - Setting
     - tCK
     - clk_core cycles
     - Register value
     - Covered
   * - RL, DBI off
     - 36
     - 18
     - ``RDLAT`` = 18
     - yes, with the PHY's command delay and read return within 5.7 cycles
   * - RL, DBI on
     - 40
     - 20
     - ``RDLAT`` = 20
     - yes, with the PHY's command delay and read return within 3.7 cycles
   * - WL, set A
     - 18
     - 9
     - ``WRLAT`` = 9
     - yes
   * - WL, set B
     - 34
     - 17
     - ``WRLAT`` = 17
     - no, beyond 15

Set B fits only a PHY whose write data path is at least 2 cycles longer than its command path.
The grade does not count on one, so set B is a limit of use. The other mode-register settings of the
bin (nWR, nRTP) enter only the limit registers. With set A and DBI on, ``T_WRP`` is 33 cycles
(tWR 18 ns), ``T_WTR`` 25 and ``T_R2W`` 20, well inside their 8 bits.

Limits on use
-------------

- ``WRLAT`` from 4 to 15 and ``RDLAT`` from 4 to 24; read data within 32 cycles of its CAS-2. The expected-data FIFO of 32 words
  covers exactly this: a word waits at most 30 cycles.
- In the LPDDR4X-4266 grade, write latency set B (WL 34 tCK) is not supported, and RL with DBI on
  needs the PHY's command delay and read return within 3.7 cycles (5.7 with DBI off). See
  `Speed grade LPDDR4X-4266`_.
- In the LPDDR4X-4266 grade, ``m_axis`` drains one event per clk_fab cycle (500 M/s), while reads
  that fail on every burst of both channels make 0.5 events per clk_core cycle (533 M/s). The
  store gains 0.125 events a burst. It holds 35 (the mismatch FIFO, two waiting places and the
  output register), less about 7 taken up while the first event and the read pointer cross into
  clk_fab, so from about the 230th such burst on each channel events are dropped and counted in
  ``OVERFLOWS`` although ``m_axis_tready`` stays high. Loss-free events at that peak need clk_fab
  of at least 533.3 MHz.
- In the LPDDR4X-4266 grade, a trace of FULL entries only supplies 1,000 M records per second
  through the 64-bit ingest at clk_fab, against 1,067 M when every command of both channels is a
  two-part one, so such traffic runs at 15/16 of the command peak. DELTA and REPEAT entries carry
  the full rate.
- Every clock runs while any reset is low; each reset stays low for at least two cycles of its own
  clock.
- clk_core runs at least as fast as ``clk_fab`` and ``pclk``.
- Pattern words are written only while the replay is stopped.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID`` version
     - Change
   * - 1.0
     - 1
     - first release. ``CONTROL`` has bits 1:0; bit 2 reads 0 and a write to it is ignored. While hot,
       the effective interval is always ``T_REFI`` / 2.
   * - 1.1
     - 2
     - ``CONTROL.hot_rate`` (bit 2, reset 0) selects ``T_REFI`` / 4 while hot. Made as a functional
       ECO on the release 1.0 layout; the ports and pin placement are unchanged.
   * - 1.2
     - 2
     - speed grade LPDDR4X-4266, clk_core at 0.9375 ns. The function is that of release 1.1.
   * - 1.3
     - 2
     - the LPDDR4X-4266 grade signed off on the corrected bench; the function is that of release 1.1.
   * - 1.4
     - 2
     - the LPDDR4X-4266 grade laid out again with spare cells; the function is that of release 1.1.
       `Start timing`_ and ``STATUS.core_reset`` after ``presetn`` are specified from this release
       on, and hold for every earlier release.
   * - 1.5
     - 3
     - LPDDR4X-4266 grade only: ``CONTROL.stop_on_mismatch`` (bit 3, reset 0; see
       `Stop on mismatch`_). Made as a metal-only change on the release 1.4 layout, on its spare
       cells.
