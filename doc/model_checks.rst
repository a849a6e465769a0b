Model checks
============

The scheduler replays each queue in order, inserts refresh, start-sequence and re-open commands
between trace commands, and drives a DRAM that accepts only legal commands. We checked these rules
with two Murphi models before the scheduler and refresh RTL were written. A third model, of the
reset link between clk_core and pclk, was written after the RTL froze and is described in its own
section below. All three run in Rumur (Debian package ``rumur``), with the verifier compiled by gcc
at ``-O2 -mcx16`` and run on four threads.

.. code-block:: sh

   make model              # calls model/run.sh: every model must pass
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

Reset link model
----------------

The reset link model (``model/reset_link.m``) follows ``u_link_p`` of ``dre_top``, the reset
link between clk_core (side a) and pclk (side b), edge by edge. It was written after the RTL froze,
to decide whether the mutant of the core reset as seen on pclk that the testbench does not catch can
reach a port (Parapet-DRE testbench, "Surviving mutants").

- Each rule is one rising edge of clk_core or pclk, in any order. By default a pclk edge needs a
  clk_core edge since the last pclk edge (``CORE_NOT_SLOWER``), which the specified clocks meet with
  eight clk_core edges. Without it the clocks take any ratio.
- ``core_rst_n`` and ``presetn`` fall at any time and rise after at least two edges of their own
  clock. Each passes the two flops of its ``dre_reset_sync`` in both domains (``u_rst_core``,
  ``u_rst_p_at_core``, ``u_rst_p``, ``u_rst_core_at_p``), so assertion is delayed as well as release.
- Both sides of ``dre_reset_link`` are modelled register for register: phase, echo, flush, clear,
  cleared, and the two-flop synchronizer of the far phase and echo.
- Two crossings that the link clears are modelled with their synchronizers: the Start toggle
  (``command_request`` bit 0 and ``command_ack`` bit 0, with the APB side's busy rule, its refusal
  while ``STATUS.core_reset`` is set and its three-cycle ``settle`` count), and the status snapshot
  toggle with both slice counters and the data register. The snapshot has 2 slices instead of 13,
  and its data is the slice number.
- Software may write Start at any pclk edge once ``presetn`` has acted.
- At power-up both resets are low and have not yet passed the synchronizers, and the link registers
  of both sides (phase, echo, clear, cleared) start from any of their 4,096 values. The end registers
  start from their clear values.
- ``FAR_RESET_RELEASES`` set false holds the far reset of the pclk side asserted, as the surviving
  mutant does. With ``UNITS`` set to 2 the model runs the link as written and the mutated link side by
  side from the same resets and clock edges, and a path on which the link as written fails is not
  followed further. ``COMPARE`` then also requires both to flush in the same cycles.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - no false Start
     - the core takes a Start only if one was written since the last one it took, checked once
       the core reset has acted
   * - no lost Start
     - a Start accepted while the link was idle and no reset was active is cleared by neither end
       unless a reset follows
   * - busy
     - a Start is accepted only after the last one was taken or dropped
   * - snapshot order
     - every slice that the APB side captures is the one that the core sent, so no toggle left by a
       clear is taken as traffic
   * - idle
     - 16 rounds of both clocks after the last reset activity (a reset input or synchronizer flop
       low), both sides are idle (no flush or clear, even phases, echoes and synchronizers settled)
       and ``settle`` is 0

A round is counted when both clocks have had an edge. 16 is the least bound that passes, and 15
fails. A Start that is accepted while a reset is active or the link is still busy may be dropped by
that reset, as the interface specification allows for a Start in flight.

Results
~~~~~~~

``make model`` runs the first two rows. The others are runs with constants changed by hand or with
``model/run.sh NAME``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - as written
     - 75,094,591
     - 192,905,057
     - 211 to 234 s
     - pass
   * - ``FAR_RESET_RELEASES`` false (the mutant)
     - 14,310,064
     - 38,905,216
     - 36 s
     - pass
   * - ``CLEAR_AFTER_ECHO`` false
     - 9,858,593
     - 23,995,641
     - 26 s
     - fails, snapshot slice out of step
   * - ``STEP_ON_RESET`` false
     - 19,846,944
     - 51,020,151
     - 52 s
     - pass
   * - ``CORE_NOT_SLOWER`` false
     - 32,078,990
     - 93,016,098
     - 102 s
     - fails, snapshot slice out of step
   * - ``UNITS`` 2, ``CORE_NOT_SLOWER`` false, both sides starting at 01 and 00
     - 78,770,714
     - 189,735,962
     - 316 s
     - the mutant fails (snapshot slice out of step) on a path where the link as written holds
   * - ``UNITS`` 2, ``COMPARE`` true, both sides starting at 01 and 00
     - 304,209
     - 586,049
     - 1 s
     - the two flush in different cycles

``CLEAR_AFTER_ECHO`` false lets a side clear its end as soon as it requests. A core reset right
after the first round then clears the snapshot toggle while the APB side still runs, and the APB
side captures the jump as a slice. ``STEP_ON_RESET`` false restarts a side at 01 on every reset of
its own and keeps its echo, and passes for the reason given below. ``model/run.sh
CLEAR_AFTER_ECHO`` fails as it should, and ``model/run.sh STEP_ON_RESET`` reports that no model
failed.

The two counterexamples below were replayed edge by edge in the simulator on ``dre_reset_link``, the
four ``dre_reset_sync`` and ``dre_regs``, wired as in ``dre_top``. Every modelled register matched
the RTL at every edge, and the RTL took the stale snapshot toggle at the same edge as the model.

Findings
~~~~~~~~

With a clk_core edge between any two pclk edges, no reset sequence and no power-up contents break a
property, whether the far reset of the pclk side works or is stuck asserted. The far reset only
chooses how the pclk side enters a reset of its own. When both domains are in reset it restarts at
phase 01 with echo 00, and otherwise it steps to the next odd phase and keeps its echo. The core side
takes any new phase as a request, so both start the same round. The restart is unsafe only when 01
equals an echo of an earlier round that is still crossing. While clk_core is not the slower clock,
the core's echo of the pclk side's last withdrawal arrives before a second APB reset can end and
let the pclk side withdraw again, so no old echo is left to match.

What the mutant does change is the cycle in which the flush ends where both resets overlap. At
power-up with ``core_rst_n`` released first, the pclk side of the link as written sees the core
reset end and starts to clear its end in the last cycle of ``presetn``, but the mutated side stays in
its restart state, with clear low, until ``presetn`` has ended, one ``pclk`` cycle later. With the testbench's clock phases and
reset times at power-up (``core_rst_n`` released 2.3 ns before ``presetn``), a simulation of the same
three modules gives these edges.

.. list-table::
   :header-rows: 1

   * - Signal falls at
     - link as written
     - far reset stuck asserted
   * - clk_core side flush (``core_p_flush``)
     - 81.25 ns
     - 91.25 ns
   * - pclk side flush (``p_flush``)
     - 92.9 ns
     - 102.9 ns
   * - ``STATUS.core_reset``
     - 122.9 ns
     - 132.9 ns

APB resets alone of 2 and 3 pclk cycles and core resets alone of 2 and 20 clk_core cycles give the
same edges in both. The interface specification gives no cycle count for the flush, so no check at
a port can tell the two apart, and the testbench gets no new run.

If pclk can outrun clk_core, the mutant does reach a port. The shortest sequence that the product
run found, from both sides at 01 and 00:

1. After power-up ``core_rst_n`` rises first. The pclk side echoes the core's request 01, the core
   withdraws, and the pclk side, restarted at 01 as ``presetn`` rises, gets the core's echo 01 and
   withdraws too.
2. Three pclk cycles after ``presetn`` rose, a second APB reset of two pclk cycles arrives while
   clk_core is slower than pclk.
3. The stuck far reset restarts the pclk side at 01, while the core's echo 01 of the first round is
   still in the pclk side's synchronizer. The pclk side takes it as the answer to its new request,
   withdraws and ends its flush within five pclk edges that see no clk_core edge.
4. Meanwhile the core side saw the pclk side idle for one cycle and sent a snapshot toggle, which it
   clears only after the pclk side has stopped flushing. The pclk side captures the stale toggle, so
   its slice count runs one ahead of the core's, and every later read of ``STATUS``, ``ERRORS`` and
   the counters returns another slice's value until the next reset.

In the link as written the second APB reset steps the pclk side to 10, which matches no echo in
flight, so its flush lasts until the core has cleared its end and answered 10.

The link as written fails at such clock ratios too. From both sides at 01 and 00 the shortest
sequence has 33 clock edges and one more pulse of each reset after the power-up reset (21,238,940
states, 70 s). Each side
decides that both domains are in reset from its own synchronizers. A core reset whose copy on
clk_core overlaps the tail of an APB reset restarts the core side at 01, while the pclk side, which
does not see the overlap, still returns its echo of the core's previous 01. The core side takes it
as the answer, runs for one cycle and sends a snapshot toggle, and the pclk side captures it after
the core has cleared it. So the reset link needs the clock of side a to be at least as fast as the
clock of side b. Both links meet this: clk_core runs at eight times pclk (``u_link_p``) and 1.6
times clk_fab (``u_link_fab``), and in the LPDDR4X-4266 grade at 10.7 and 2.13 times.

What the reset link model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``u_link_fab`` and its FIFO pointer ends. It is the same module with clk_fab as side b, but the
  model has no pointer ends.
- The Stop, Apply, Clear and pattern toggles of ``u_link_p``, which the link clears as it clears the
  Start toggle, and APB reads.
- A synchronizer flop that resolves a metastable sample either way. Every synchronizer passes its
  input after exactly two edges. The phase and echo codes are Gray, so only one bit of each is ever
  in transit.
- Arbitrary power-up contents of the end registers and synchronizers. The end registers start from
  their clear values, and the properties are checked only after each domain's reset has acted.
- ``scan_mode``, which holds every synchronizer output inactive.
