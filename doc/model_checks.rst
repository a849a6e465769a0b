Model checks of the replay and refresh rules
============================================

The scheduler replays each queue in order, inserts refresh, start-sequence and re-open commands
between trace commands, and drives a DRAM that accepts only legal commands. We checked these rules
with two Murphi models before the scheduler and refresh RTL were written. Both run in Rumur
(Debian package ``rumur``), with the verifier compiled by gcc at ``-O2 -mcx16`` and run on four
threads.

.. code-block:: sh

   make model              # calls model/run.sh: both models must pass
   model/run.sh RULE ...   # the same with each named rule set false: a model must fail

``model/run.sh`` builds in ``build/model``, stops any run at five minutes, and prints the state
count and time of each model. A model that fails prints its first failed check, and its
counterexample trace is left in ``build/model/NAME.log``. The script is not part of CI.

Exchange model
--------------

The exchange model (``model/exchange.m``) works at the level of commands. Each step is one
clk_core cycle in which the scheduler sends at most one command part to the DRAM.

- The scheduler replays a trace of five records in order. Each record is chosen freely when the
  previous one has left, from DES, ACT (two rows), RD, WR, PRE and PREA on two banks of one rank,
  with a gap of 0 or 1, subject only to the trace being legal on its own (no ACT to a bank that the
  trace holds open, no RD or WR to a bank that it has closed).
- The refresh inserter has a tREFI timer of 12 cycles that starts at any phase, per-bank or
  all-bank mode (chosen at reset), a pending count of up to two rounds and the round-robin target.
- The scheduler keeps the open-row table with its re-open marks, and the limit counters of the
  limit table in the interface specification (Timing limits), each gate as one counter.
- The channel starts with the start sequence of a newly ready channel. Stop and Start can come in
  any cycle, as often as the environment likes.
- The DRAM keeps its own bank states and its own JEDEC limits, and starts in any state that a
  command issued just before the reset can leave (an open bank, a running tRAS, tWR, tRFCab,
  tRFCpb and so on). It fails on any command that its state does not expect: READ or WRITE to a
  closed bank, ACT to an open bank, REFRESH with an open bank, a command to a bank inside tRFCpb,
  a command inside any running limit, or a second part that does not follow its first part.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) follows the issue path of the implementation plan
cycle by cycle, with only the stalls and bypasses that the plan and the interface specification
state.

- The unpacker writes at most one record per cycle into a two-entry queue macro, or pauses. The
  trace has three records, chosen as in the exchange model, with gaps on DES only.
- A read of the macro is registered in the next cycle (macro output and head decode) into a
  two-entry prefetch register, and the head register is loaded from the prefetch register.
- The issue loop sees registered ready flags, the gap counter, the refresh request and the
  open-row table. It issues at most one part a cycle and reloads the counters.
- The counters are the ones that the plan lists (per bank tRCD, tRP, tRAS, tRC, tWR and tRTP, per
  rank tRRD, tWTR, tRFC, tPPD and tpbR2pbR, per channel CAS spacing and read to write), reloaded
  by overwriting, as in the RTL. REFpb loads T_RFCPB into the bank's tRP counter.
- The part goes through the CA encoder register and the DFI output register, so the DRAM sees it
  two cycles after the issue cycle. The DRAM side is the one of the exchange model.
- In the issue cycle of each CAS-2 the pattern index goes to the data path (``cas_valid``,
  ``cas_pattern``), where it must meet the CAS-2 on the port.

A counter is modelled by its remaining cycles (the RTL value less one, held at zero). The RTL
value 0 and 1 give the same ready flag, so this changes no behaviour and halves the states of each
counter.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
     - Models
   * - order
     - every record leaves the head exactly once and in queue order (sequence number check)
     - both
   * - data alignment
     - each READ or WRITE reaches the DRAM on the row that the trace opened for it, and the
       pattern index that the data path takes with each CAS-2 is that of the record whose CAS-2 is
       on the port
     - both (pattern index in the pipeline model only)
   * - legality
     - the DRAM side above: bank states, every limit, pairs adjacent, nothing between two parts
     - both
   * - table
     - the open-row table agrees with the DRAM banks once the CA stage has drained, and a marked
       bank is closed
     - both
   * - queue
     - the macro is never read and written at one address in one cycle
     - pipeline
   * - deadlock
     - while the replay runs, the head (exchange) or some queued record (pipeline) leaves within
       24 cycles, and a pending refresh issues its REFRESH within 12 cycles; in the exchange model
       the queue can always still drain (Rumur liveness)
     - both

Deadlock detection of Rumur itself is off, because a cycle always passes, and the two bounds take
its place. The longest waits that the models reach are 17 cycles for the head and 10 for a
refresh in the exchange model, and 20 for a queued record and 10 for a refresh in the pipeline
model. In the exchange model the longest refresh wait is a refresh that falls due just after a
re-open ACT. It waits for the RD (rule 6), then for T_RTP before its PREA and T_RPAB before its
REFab.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - exchange
     - 1,113,665
     - 3,532,498
     - 25 to 27 s
     - pass
   * - pipeline
     - 11,283,996
     - 35,202,082
     - 87 to 92 s
     - pass

Times are wall clock on four threads over several runs. Both pass only with the rules below. Rules 2 to 7 are
constants at the top of the models (named with each rule), so ``model/run.sh NAME`` shows the
counterexample again. Rule 1 is built into the models.

What the models leave out
-------------------------

- One rank. Rank switch, T_RANK, CS per rank and the rank order of refresh and the start
  sequence are not checked.
- tFAW (it needs five ACTs inside a window), tCCD apart from the CAS spacing (equal with one
  rank), Apply while running, the hot halving of tREFI, channel disable and ``init_complete``
  falling.
- Core reset in the middle of traffic. The DRAM starts in states that a reset can leave, but the
  reset itself, the pair completion at reset and the 64 ignored cycles of read data are left to
  the testbench.
- The data path after the hand-off: write latency, read return, the expected-data FIFO and the
  compare. Only the pattern index at the CAS-2 is checked.
- In the pipeline model, three records, so the queue never fills and the unpacker is never held.
  With four records the run passed 50 million states at 440 s without finishing, so it was cut.
  Its DRAM starts idle, inside tRFCab or with one bank inside tRFCpb, and it sees at most one Stop
  and one Start. The refresh falls due at any cycle at least 10 cycles after the previous one.
- Throughput. The models bound every wait but do not check that no idle cycle is added.
- Limits are 2 to 4 cycles, the CAS spacing is 2 cycles for a two-cycle burst, and the gap is 0
  or 1. The rules do not depend on these values, but bounds that involve the real tREFI are argued
  in the text, not checked.

Counterexamples
---------------

Each trace gives the cycle in which the issue loop sends a part. In the pipeline model the part
is on the port two cycles later.

1. Mark lost at a second precharge (found in the first version of the exchange model). All-bank
   mode. The trace is ACT bank 0 row 0, then RD bank 0. A refresh falls due with the RD at the head,
   its PREA closes bank 0 and marks it, and REFab follows. Stop, then Start: the start-sequence PREA
   finds bank 0 closed and cleared its mark. The RD was then sent to a closed bank. Rule 1.
2. PRECHARGE inside tRFCpb. Per-bank mode. The start sequence of the newly ready channel issues PREA
   in cycle 4, a refresh issues REFpb to bank 0 in cycle 7, and the first Start arrives in cycle 8.
   Its start sequence issues PREA in cycle 8, one cycle into bank 0's tRFCpb of 3. A trace PRE to a
   bank that a REFpb has just refreshed fails the same way. The limit table gates PRE and PREA only
   on T_RAS, T_WRP, T_RTP, T_PPD and T_RFCAB. Rule 2.
3. REFRESH per bank inside tRRD. Per-bank mode. The trace ACT to bank 1 issues ACT-1 in cycle 7 and
   ACT-2 in cycle 8, a refresh is due, and REFpb to bank 0 issues in cycle 9 against a T_RRD of 2.
   The specification says that REFpb counts as an ACT for T_RRD, but it lists only T_RFCAB and
   T_PBR2PBR among what REFpb waits for. Rule 3.
4. Refresh postponed by Start. All-bank mode. A refresh falls due while the first start sequence
   runs, whose PREA issues in cycle 4. In cycle 7, the first cycle in which REFab is legal, Start
   runs a new start sequence, which reloads every limit (T_RFCAB among them). Each Start that comes
   before the REFab postpones it again, with no bound. Rule 4.
5. Refresh postponed by the start-sequence PREA. The same case with the reload removed: Start in
   cycle 7 issues PREA, which loads T_RPAB into every bank, Stop comes in cycle 9 and Start in cycle
   10 issues PREA again. REFab waits as long as Starts keep coming. Rule 5.
6. Re-open livelock. All-bank mode, limits as in the model, tREFI of 12. The trace ends with ACT
   bank 0 and RD bank 0. With the RD at the head, Stop and Start close bank 0 and mark it. The
   re-open ACT issues in cycles 17 and 18 and a refresh falls due in cycle 17. The RD is legal in
   cycle 20, but the refresh PREA takes priority there and marks bank 0 again, REFab follows in
   cycle 23, the re-open repeats in cycles 27 and 28, and the next refresh falls due in cycle 29.
   The RD never issues. With real limits tREFI is several times longer than a round plus a re-open,
   but the specification states no such bound, and the rule makes progress independent of the
   values. Rule 6.
7. Head advanced at the first part (pipeline). The plan lets the issue decision advance the head.
   Taken at the first part, the head register holds the next record, or nothing, in the cycle of the
   second part. The trace is ACT bank 0, ACT bank 1, WR bank 1. WRITE-1 issues, the head empties,
   and the CAS-2 gives the data path a pattern index that is not the WR's. When the next record is
   an ACT to another row, another run shows ACT-2 carrying that row's bits. Rule 7.
8. Counters reloaded at the first part (pipeline). The trace is ACT bank 1 row 1, ACT bank 0 row 0.
   With T_RRD reloaded at ACT-1 of the first ACT, the second ACT-1 issues one cycle after the first
   ACT-2, inside T_RRD of 2 measured from the last part as the limit table states. Rule 7.

Rules for the specification
---------------------------

The first seven rules each remove a counterexample. The others are choices that the models had to
make where the specification is silent, and both models pass with them.

1. A PREA of the refresh or start sequence marks every bank that is open, and keeps every mark that
   is already set.
2. (``PRE_WAITS_RFCPB``) A PRE to a bank that the open-row table shows closed, and a PREA, wait
   until every closed bank that they address is ready for ACT (past T_RP, T_RPAB, T_RC and T_RFCPB).
   A closed bank inside tRFCpb must not be addressed, and with overwriting reloads this also keeps a
   PRE or PREA from cutting a running T_RFCPB short.
3. (``REFPB_WAITS_RRD``) REFpb waits for T_RRD (and T_FAW) of its rank as an ACT does, besides
   loading them.
4. (``START_KEEPS_LIMITS``) Only a channel that becomes ready (enabled by an Apply while
   ``init_complete`` is high, or ``init_complete`` rising while enabled) loads every counter with
   its full limit. A Start keeps the counters, which are exact because the channel has issued every
   command since it became ready.
5. (``REFRESH_BEFORE_RESTART``) On a channel that is already ready, a pending refresh round goes
   ahead of the start sequence of a Start. The start sequence of a newly ready channel still goes
   first, because the open banks are unknown until its PREA.
6. (``REOPEN_HOLDS_REFRESH``) While the replay runs, a refresh that falls due after a re-open ACT
   waits until the RD or WR that the ACT serves has issued. Stop releases it.
7. (``ADVANCE_AT_LAST_PART``, ``RELOAD_AT_LAST_PART``) The head register keeps a two-part record
   until its second part issues. The head advances, the gap starts and every counter that the
   command affects reloads in the cycle of the second part. ACT-2's row bits, CAS-2's column bits
   and ``cas_pattern`` come from the head register.
8. A counter loaded with limit L in the cycle of a command's last part holds L in the next cycle and
   counts down. Its ready flag is registered from "next value at most one", including a reload in
   the same cycle, so the next command may issue L cycles after the last part, and a limit of 0 or 1
   gives back to back.
9. A refresh round that is pending holds the head, a DES included, from the first cycle without an
   open pair until the round's REFRESH has issued, also while that REFRESH or its precharge waits
   for limits. The round ends with its REFRESH, which decrements the pending count and, in per-bank
   mode, moves the target.
10. The re-open ACT is part of the replay. It waits for the head's gap, is held by Stop, and takes
    its row from the open-row table in both parts. It is counted as an ACT for T_RCD, T_RAS, T_RC
    and T_RRD.
11. A precharge of the refresh or start sequence loads T_PPD, and T_RP or T_RPAB, exactly as a
    replayed one does. A replayed PRE to a marked bank does the same.
12. A DES retires only while the replay runs. Stop holds the head, whatever its command.
13. The queue's read enable counts the head move of the same cycle, so the two prefetch entries keep
    one record a cycle flowing. This puts the issue decision on the read-enable path of the queue
    macro; a third prefetch entry would take it off. The unpacker's full condition uses the
    registered count alone, so the macro is never read and written at one address in one cycle.

Cases for the testbench
-----------------------

Each case runs on one channel with the DRAM-side checker and the data compare on. Unless the case
says otherwise, the limits are the ones of the target part and tREFI is at its normal value.

.. list-table::
   :header-rows: 1

   * - Case
     - Set-up and stimulus
     - Expected
   * - ``mark_second_precharge`` (1)
     - All-bank mode. Trace ACT bank 0, then RD bank 0 with a gap long enough that a refresh falls
       due between them (set ``T_REFI`` small, for example 64). After the refresh, Stop, then
       Start before the RD issues.
     - The start sequence PREA is followed by ACT bank 0 with the saved row before the RD. No READ
       to a closed bank; the read data compares clean.
   * - ``pre_after_refpb`` (2)
     - Per-bank mode, ``T_RFCPB`` large (for example 100). Trace ACT bank 0, a DES long enough for
       a refresh to close bank 0 and issue REFpb to it, then PRE bank 0 and PREA, both at gap 0.
       A second run ends the DES with Stop and Start instead.
     - Neither PRE nor PREA reaches the DRAM before the bank's tRFCpb has ended.
   * - ``refpb_after_act`` (3)
     - Per-bank mode, ``T_RRD`` of 8. Trace ACT bank 1 timed so that a refresh falls due in the
       cycle of its ACT-2 (sweep the ACT's gap across one tREFI).
     - REFpb to bank 0 issues no earlier than ``T_RRD`` cycles after ACT-2.
   * - ``start_storm`` (4, 5)
     - All-bank mode, ``T_REFI`` small. While a refresh is pending, alternate Stop and Start as
       fast as APB allows for several intervals.
     - Every refresh interval ends with REFab within the bound of one round; the
       ``refresh_overrun`` error stays clear; each start sequence PREA is legal.
   * - ``reopen_under_refresh`` (6)
     - All-bank mode. Trace ACT bank 0, then RD bank 0. Stop and Start close the bank; time the
       Start so that a refresh falls due between the re-open ACT and the RD. Repeat at the hot
       rate in per-bank mode.
     - The RD issues right after the re-open ACT and its T_RCD; the refresh follows it. The RD
       compares clean.
   * - ``pair_then_next`` (7)
     - Trace ACT bank 0 row A, ACT bank 1 row B, WR bank 1, RD bank 0, all at gap 0, and the same
       with the queue refilled late so the head is empty after the WR.
     - ACT-2 carries the row bits of its own ACT; write and read data carry the pattern words of
       their own records.
   * - ``limits_from_last_part`` (8)
     - Set every limit to its minimum legal value (``T_RRD`` of 2, ``T_RCD`` of 2 and so on). Trace
       ACT bank 1, ACT bank 0, RD bank 0, WR bank 1 at gap 0.
     - Each first part issues exactly L cycles after the last part of the command that gates it,
       never one cycle earlier.
