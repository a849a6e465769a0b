Issue path notes
================

These notes cover the issue path of each channel: ``dre_cmd_queue``, ``dre_bank_timer``,
``dre_rank_timer``, ``dre_scheduler``, ``dre_refresh`` and the CA, CS and CKE registers in
``dre_channel``. They record the interfaces that the plan leaves open, how the rules of the model
checks are built, and the places where we read the interface specification in a particular way.

Pipeline
--------

A record takes the path of the plan (Issue path): macro read and head decode in one cycle, the
issue loop, the CA encoder register, the DFI register. The issue loop sees only flops.

- The queue holds the decoded head and two decoded prefetch places. A record that lands while the
  head is empty or leaving goes straight into the head register.
- Every counter loads its limit in the cycle of the command's last part and registers its ready
  flag from "next value at most one". For ACT, RD and WR the last part is the second part, whose
  cycle is known a cycle ahead, so those reloads come from a register. PRE, PREA and REFRESH reload
  from the issue decision.
- The candidate of a cycle is chosen from registers alone: the second part, the start sequence, a
  refresh round, then the head. Its load masks and CA fields are worked out from registers too, and
  the issue decision only gates them, with one AND per counter group.
- The refresh target's one-hot selects are registered. The values that follow a REFRESH are
  computed beside the current ones, and the issue decision picks between them.
- The gap is kept as cycles elapsed since the last record finished (saturating at 65,535). The
  comparison with the head's gap is made a cycle ahead, into one flop.

Internal interfaces
-------------------

.. list-table:: Queue to scheduler
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``head_valid``, ``head_act``, ``head_read``, ``head_write``, ``head_pre``, ``head_prea``
     - out
     - decoded head; a reserved code is DES (none of the five)
   * - ``head_rank``, ``head_bank``, ``head_bank_select``
     - out
     - rank (0 when ``RANKS`` = 1), bank, one-hot of rank * 8 + bank
   * - ``head_address``, ``head_gap``, ``head_pattern``
     - out
     - record fields
   * - ``head_take``
     - in
     - the head record finished: its one part issued, its second part issued, or a DES retired
   * - ``follow_gap_zero``
     - out
     - the record that a take moves into the head has gap 0
   * - ``fill``, ``fill_gap``
     - out
     - a record lands in an empty head this cycle, and its gap

.. list-table:: Refresh and open-row table to scheduler
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``pending``
     - out
     - at least one round is due
   * - ``target_pre``, ``target_prea``, ``target_refpb``, ``target_refab``
     - out
     - the next command of the round, from the mode and the open bits
   * - ``target_rank``, ``target_bank``, ``target_rank_select``, ``target_bank_select``
     - out
     - registered target
   * - ``refreshed``
     - in
     - the target's REFRESH issued
   * - ``close_banks``, ``close_inserted``
     - in
     - banks closed by a PRE or PREA this cycle, and whether refresh or the start sequence sent it
   * - ``open_banks``, ``open_row_load``, ``open_row``
     - in
     - banks opened by an ACT-2, and the row of a trace ACT
   * - ``bank_open``, ``bank_marked``, ``bank_row``
     - out
     - the table
   * - ``refresh_precharged``
     - in
     - the round's precharge of its target issued, so the target's REFRESH is no longer held
   * - ``precharge_wait``
     - in
     - per rank, registered: a PREA of the head or of a start sequence waits for a closed bank of the
       rank, so the rank's next per-bank refresh is held (at most until 4 rounds are pending)

Ready flags are grouped by command: per bank ``act_ready`` (ACT gate and tRC), ``cas_ready``
(tRCD) and ``pre_ready`` (tRAS, tWR, tRTP); per rank one flag each for ACT, RD, WR, PRE or PREA,
REFpb and REFab, with the channel's CAS spacing, read to write and rank switch folded into the RD
and WR flags.

Model-check rules in the RTL
----------------------------

- Rule 2: a PRE or PREA addresses a bank only when it is open or ready for ACT. The ACT gate is
  one counter per bank (tRP, tRPab, tRFCpb) and loads overwrite.
- Rule 4: ``load_all`` is given only when the channel becomes active. The ACT gate then takes the
  largest of ``T_RP``, ``T_RPAB`` and ``T_RFCPB``. A first version also loaded at the first Start
  after a core reset, which the bench's ``reset_core`` run caught as a start PREA 198 cycles late.
- Rule 5: the start sequence of a Start waits behind a pending round; that of a newly active
  channel does not.
- Rule 6: a flag set by the re-open ACT holds refresh until the head finishes or the replay stops.
- The refresh block keeps the ranks that the current round has served. Its next target is the
  lowest enabled rank that the round still owes, and the target is checked against ``rank_enable``
  in the cycle in which an Apply lands, so no REFRESH reaches a rank whose ``cke`` is falling.
- Rule 7: the head keeps a two-part record until its second part, which reads the head register.

Readings of the specification
-----------------------------

- CAS spacing. A limit counts from the last part, so ``T_CAS`` = 4 puts CAS-2 commands five cycles
  apart and caps DFI data at 80% of the peak. We take 3 as the floor of ``T_CAS``, the smallest
  value at which bursts do not overlap, so bursts can run back to back. ``T_CCD`` has the same
  problem: tCCD = BL/2 is the distance between two CAS commands, which is one cycle more than the
  distance from the first command's CAS-2 to the next one's first part, so the register must hold
  3 and not the 4 that the limit table's formula gives. Other limits that follow a two-part command
  may be one cycle conservative in the same way. The limit table and the testbench's checker must
  be settled on this.
- Rule 13 of the model checks counts the head move of the same cycle in the queue's read enable.
  We count one more place instead (head, two prefetch places and the read in flight), which gives
  the same flow of one record a cycle and the same latency, and keeps the issue decision off the
  macro's read pins. Nothing of it is seen at the ports.
- The first record after a core reset counts its gap from the end of the reset.
- A Start that comes while the start sequence of a newly active channel runs sets ``running``
  and adds no second sequence.
- "At least ``T_RFCAB`` cycles after the channel became ready" is read as after the channel became
  active (enabled, ``init_complete`` high and 64 cycles after the reset), because ready itself
  waits for the start sequence.
- While a channel is inactive the tREFI timer stays at 0 and pending rounds are dropped. No round
  is counted while no rank is enabled.
- ``COMMANDS`` counts a trace command at its first part; ``REFRESHES`` counts each REFRESH.
- A trace command to a rank whose ``rank_enable`` bit is clear is sent as written, with that
  rank's ``cke`` low. Refresh and the start sequence skip such a rank.
- Each rank's CKE register follows the channel's active state and its ``rank_enable`` bit behind a
  hold counter, loaded by each CAS-2 with the power-down entry time after a READ or WRITE, and
  changes only after three cycles without a command part to the rank and eight since its last
  change. The rank then takes no part for eight cycles (tXP). With no burst to wait for, ``cke``
  falls seven cycles after ``init_complete`` falls.
- A core reset that finds a first part on the port loads the encoded second part into the DFI
  register at the reset edge, then clears it.

Checks and figures
------------------

We ran a scratch bench of one channel (not kept) in both simulators, at ``RANKS`` = 2 and 1, with
a DRAM-side checker of bank states, pairs and every limit, an order and gap check against the
trace, refresh intervals, write data against the pattern words of each WR, and unknown values on
the outputs. It covered random traffic with both refresh modes, hot rate, Stop and Start in mid
traffic and every few cycles during refresh, core resets with an ACT-1 and with a READ-1 or
WRITE-1 on the port, ``init_complete`` falling in mid traffic, and dense traffic. An Apply in mid
traffic was not run.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ACT and PRE at minimum limits
     - 3,006 parts in 3,012 cycles
   * - WR bursts back to back, then RD bursts
     - ``wrdata_en`` and ``rddata_en`` high in 1,200 of 1,200 cycles
   * - record written into an empty queue
     - head loaded two cycles after the write

A synthesis of one channel at the slow corner, with wires estimated from area, meets 1,250 ps. At
900 ps the issue loop (open-row table or head register, through the legality select and the issue
decision, to the tFAW and ACT-gate reloads) misses by 5 to 20 ps over two runs, so about 330 ps of
the period is left for placement and wires. Outside the loop, the paths from the limits to the
full-load ready flags and the gap and tREFI comparisons miss by up to 55 ps at 900 ps.

.. list-table:: Flops (``RANKS`` = 2)
   :header-rows: 1

   * - Module
     - Flops
   * - ``dre_cmd_queue``
     - 229
   * - ``dre_bank_timer``
     - 848
   * - ``dre_rank_timer``
     - 206
   * - ``dre_refresh``
     - 354
   * - ``dre_scheduler``
     - 73
   * - ``dre_channel`` CA, CS and CKE registers
     - 16
