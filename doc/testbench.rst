Parapet-DRE testbench
=====================

The testbench ``dre_tb`` drives ``dre_top`` from its ports only and checks it against a reference
model written from the interface specification. The model (``dre_model``, a package of classes)
codes and decodes trace entries, follows the replay of each channel's queue, holds a copy of both
pattern memories and computes the expected write data, read compares, mismatch events and counters.
The bench uses it as its scoreboard. Traces are built inside the bench, so no run reads or writes a
file.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/dre_model.sv``
     - entry coding (FULL, DELTA, REPEAT, PAD, packets of beats), entry decoding with the delta state
       of each channel, the channel model (replay order, inserted commands, open-row table, marks for
       re-opening, gap bounds, pattern words, counters) and the mismatch event
   * - ``tb/dre_traffic.sv``
     - random legal traffic per channel (ACT, RD, WR, PRE, PREA, DES and REPEAT runs), which keeps
       track of open banks and written columns
   * - ``tb/dre_apb_master.sv``
     - APB master with the protocol checks of the APB port
   * - ``tb/dre_axis_source.sv``
     - trace source on ``s_axis`` with random idle cycles, which gives up the rest of a packet on a
       fabric reset as a host would
   * - ``tb/dre_axis_sink.sv``
     - event sink on ``m_axis`` with random or held ``tready`` and the AXI4-Stream master checks
   * - ``tb/dre_lpddr4_checker.sv``
     - CA decoder and DRAM-side checker of one channel: pairs, encodings, bank state, every timing
       limit, DQ occupancy and refresh intervals
   * - ``tb/dre_dfi_phy.sv``
     - PHY and DRAM model of one channel: data store per rank, bank, row and column, write data
       capture at ``WRLAT``, read return with ``rddata_valid`` within the deadline, optional latency
       spread, gaps, bit flips and injected stray words
   * - ``tb/dre_tb.sv``
     - clocks and resets, the design, the scoreboard glue and the tests

Clocks run at their specified periods: ``clk_core`` at the ``+period_ns`` value (1.25 ns by
default), ``clk_fab`` at 2.0 ns, ``pclk`` and ``scan_clk`` at 10 ns, each with its own phase.
``scan_mode`` stays 0 and ``scan_clk`` toggles in every run.

Checks
------

DRAM side. The checker decodes the CA words of every cycle with the specification's table and
rejects an unknown first part, a broken pair, ``cs_p1`` high, both ranks selected, CA bits without
``cs``, reserved bits set, ``cke`` that differs between phases, a part to a rank with ``cke`` low, a
new command more than six cycles after ``init_complete`` fell, any ``cs`` from the sixth cycle of a
core reset on, and a ``cke`` that rises in a core reset or stays high there past its power-down holds
(Tests of the replay mends). Each bank has a DRAM state, so an ACT to an open bank, a RD or WR to
a closed bank and a refresh of an open bank fail. Every limit is kept as the cycle from which the
next command may issue, loaded when the earlier command issues, so a command checked after an Apply
uses the value that was in force when its predecessor issued:

- per bank: ``T_RCD``, ``T_RP``, ``T_RPAB``, ``T_RAS``, ``T_RC``, ``T_WRP``, ``T_RTP``, ``T_RFCPB``;
- per rank: ``T_RRD``, ``T_FAW``, ``T_CCD``, ``T_WTR``, ``T_PPD``, ``T_RFCAB``, ``T_PBR2PBR``;
- per channel: ``T_CAS`` (at least 4), ``T_R2W`` and ``T_RANK``.

The five limits between two CAS commands run from CAS-2 to CAS-2 with a floor of 2 cycles, the
others from the last part of the earlier command to the first part of the later one. A REFpb is held
to ``T_RRD`` and ``T_FAW`` like an ACT, and a PRE or PREA that reaches a closed bank must find that
bank ready for ACT.

While an Apply is in flight the checker uses the smaller of the old and new value of each limit,
because the cycle in which the core takes it is not visible. The exceptions are the latencies and
the power-down entry holds: each RD and WR takes the ``RDLAT`` or ``WRLAT`` of its own data and the
``T_WRP`` that its CAS-2 loads, the new ones from c >= m + 4 and c >= m + 5 after an Apply whose
setup edge falls in cycle m (interface specification, ``COMMAND.apply``). The bench records the
staged values and m of every accepted Apply, and the DFI model times each burst's data enables
with the latency that the checker gives it.

DQ occupancy is checked in tCK at the DRAM with RL = 2 ``RDLAT`` and WL = 2 ``WRLAT`` of each burst and
the LPDDR4X-3200 values below. A read burst occupies the bus from RL + tDQSCK after its CAS-2 for BL/2,
a write burst from WL - tWPRE to WL + BL/2, and bursts of different ranks are separated by the spread
of tDQSCK and the postamble.

.. list-table::
   :header-rows: 1

   * - Value
     - tCK
   * - tDQSCK, min and max
     - 2, 6
   * - tRPST
     - 1
   * - tWPRE, tWPST
     - 2, 1

Refresh intervals are checked per rank with a longest and, where the run sets one, a shortest
distance between two refreshes. Runs with an idle or light queue hold refresh to the effective
interval plus a margin of 150 to 300 cycles, and to the interval less that margin, which shows both
the hot rate and the normal rate.

Data path. The PHY model expects ``wrdata_en`` in exactly the four cycles from c + ``WRLAT`` and
``rddata_en`` from c + ``RDLAT``, where c is the cycle of the CAS-2, and rejects them in any other
cycle. Write data must equal the four pattern words of the WR's record, as the model held them when
the CAS-2 issued. Read data comes back with a random extra latency and gaps, never later than 32
cycles after c, from the DRAM store, with bit flips in some runs. The model compares it with the
expected pattern words and predicts the event, with lane mask, word mask and read number.

Replay. The channel model keeps the queue of records that the decoder produced from the beats that
the design accepted. Every command on the CA bus must be either the next record (past any DES) or
an inserted command of an allowed kind: a refresh in the configured mode and round-robin order, the
PREA of a start sequence or of an all-bank refresh, the PRE of a per-bank refresh of an open bank,
or an ACT with the saved row just before the RD or WR that needs it. A record, and the re-open ACT in front of it, may not issue before
its gap has passed, and while the replay runs no refresh may come between a re-open ACT and the RD
or WR that it serves. No record and no re-open ACT may start once the ``stop_busy`` bit of a Stop
has been seen clear, until the next Start is written. Each Start expects a start sequence on every
ready channel; a Start that the core takes while an earlier start sequence is still pending may
share it or get its own. Where a command fits more than one reading (a PREA that is the head record
or a refresh precharge, or records that a fabric reset may have cut), the model keeps every
consistent reading and fails only when none is left.

Lockstep. Where both channels get the same records in the same beats after the same history, their
command logs must match command for command and cycle for cycle, because the unpacker expands the
two channels side by side and the timing rules are the same on both. Phases that use this put one
FULL entry for each channel in every beat.

Streams and APB. The sink checks that ``m_axis_tvalid`` never falls without a transfer except in a
fabric reset, that the data stays stable while offered, that ``tlast`` is 1 and bits 63:46 are 0.
Events of each channel must arrive in burst order. An event may be missing only where the model
allows it: the number missing outside resets must equal ``OVERFLOWS``, and events still expected
once the replay has ended and ``m_axis`` has been idle for 300 cycles count as missing.

Merge order. In phases with ``m_axis_tready`` held high the mismatch FIFO never fills, so an event
waits for the merge one cycle at most and the order on ``m_axis`` follows the cycle in which each
burst's last read word came back, which the bench knows because it returns the data. The compare
has the same latency on both channels. When the last words of a failing burst on each channel came
in the same cycle, both events waited together, and the one whose channel did not give the last
event on ``m_axis`` must come first. The workload checks this on its flip phases, and the turnaround
run on reads in step that alternate lone events of either channel with events that meet. The APB
master checks zero wait states on writes, one on reads, ``prdata`` at 0 outside read completions and
``pready`` low from the fourth ``pclk`` edge of ``presetn``. A beat taken by ``s_axis`` from the
fourth ``clk_fab`` edge of a core or fabric reset on fails, as does ``m_axis_tvalid`` from the fourth
edge of a fabric reset. Inputs of the design change 0.1 ns after the clock edge, because its clocks
pass through root muxes and clock gates and would otherwise see the new values at the same edge.

Counters and errors. At the end of a test phase the bench waits until the queues are empty, then
compares ``COMMANDS``, ``REFRESHES``, ``READS``, ``WRITES``, ``EVENTS`` and ``OVERFLOWS`` with the
model and ``ERRORS`` with the sticky bits that the phase should have set. ``EVENTS`` and
``OVERFLOWS`` must add up to the mismatching bursts. Core registers are read 70 ``pclk`` cycles
after the state settles, since the snapshot may be 64 cycles old, and ``REFRESHES`` is allowed the
refreshes of that window.

Throughput. The workload prints ``FIGURE dfi_mbytes_per_s`` from the read words of each channel
in a window of 200 cycles that starts 40 cycles after the channel's first read word, with refresh
held off, as 6,400 MB/s times the words per cycle. ``FIGURE ca_cmds_per_kcycle`` counts the CA
parts of both channels over 1,000 cycles of ACT and PRE pairs at gap 0, with every limit at its
smallest value. The peaks are 12,800 and 2,000.

Resets in the model
~~~~~~~~~~~~~~~~~~~

- ``core_rst_n``: commands that leave within four cycles of the falling edge are checked against the
  old state. At the rising edge, or six cycles after the falling edge for a shorter reset, the model
  clears its queues, views, counters and read numbers, and
  read data of bursts issued before is not compared. A beat accepted after the falling edge and
  before the first ``clk_fab`` edge with ``s_axis_tready`` low belongs to the flushed packet, and
  ``tready`` must fall within six ``clk_fab`` edges. The rest of a packet that was under way is not
  decoded either.
- ``fab_rst_n``: the decoder clears its delta state, the records decoded before the reset may be cut
  at any point (a prefix of each channel survives), and events still waiting may be lost.
- ``presetn``: nothing in the model changes. The bench checks that the staging registers and
  ``CONTROL`` read 0 and that the replay, the limits in use and the counters go on.

Runs
----

Each run is selected with ``+test=NAME`` and, for the random runs, ``+seed=N``. Each has a
watchdog of 300 us of simulated time.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - writes a row of 64 bursts on both channels and reads it back, reads it twice more with 30%
       and with 100% of the words failing (merge order checked), replays 1,440 random records, then
       ACT and PRE at the densest legal rate; prints both throughput figures
     - throughput, R3 at full rate without loss, activity for power
   * - ``test=reset_core``
     - core reset in the cycle after an ACT-1, with reads in flight, ``m_axis`` stalled on an event
       and ``s_axis`` in mid-packet; an APB read in the first cycle after it; checks that nothing
       issues before Apply, that only the start sequence issues before Start, and that the first
       Start after the reset loads no counter (its PREA comes once the Start is taken)
     - core reset alone, R4, R5, R6, R7
   * - ``test=reset_fab``
     - fabric reset during a 300-record REPEAT and a backlog of packets, with events flowing; the
       host restarts its trace, offered in the first cycle after the reset
     - fabric reset alone, R7
   * - ``test=reset_apb``
     - APB reset while running with the hot bit set; an ID read in the first cycle after it; checks
       the staging registers and ``CONTROL``, the replay and the normal refresh rate; a second APB
       reset while stopped starts nothing; ten pairs of two-cycle APB resets, 1 to 10 ``pclk``
       cycles apart, after a Start and a Stop
     - APB reset alone, R4, case 5
   * - ``test=restart``
     - ACT row 5, READ, READ with Stop after the first READ (on channel 1 with a DES between
       them), patterns reloaded while stopped, the hot bit and ``tmon_hot`` changed mid-interval,
       ``init_complete`` of channel 1 dropped, then Start; then the model-check cases
       ``mark_second_precharge``, ``start_storm`` (40 Stop and Start pairs over eight intervals of
       400 cycles) and ``reopen_under_refresh`` in all-bank mode and at the hot rate in per-bank mode
     - case 1, R8, model checks 1, 4, 5, 6
   * - ``test=refresh``
     - a core reset with banks open in the DRAM, then Apply and a pattern load longer than tREFI
       before Start; all-bank refresh with 1, 3 and 8 banks open; PRE, PRE at gap 0; PREA then ACT;
       per-bank refresh; then the model-check cases ``refpb_after_act`` (17 ACT and PRE pairs that
       step one cycle a round against the refresh timer) and ``pre_after_refpb``, once ended by a DES
       and once by Stop and Start
     - case 2, R2, model checks 2, 3
   * - ``test=turnaround``
     - READ then WRITE at gap 0, reads and writes alternating between ranks; the model-check cases
       ``pair_then_next`` (also with the RD sent after the WR has left) and
       ``limits_from_last_part``; every limit between trace commands at a value of its own, each
       checked to the cycle on both ranks; merge order; 160 back-to-back failing reads on both
       channels with ``m_axis_tready`` held low in bursts; Clear
     - R1, R3, model checks 7, 8, merge order
   * - ``test=short_reset``
     - twelve core resets of two ``clk_core`` cycles at phases stepped by 0.83 ns against ``pclk``,
       after a Start, a Start in flight, an Apply in flight and a pattern word in flight; then every
       checked pattern word goes out as write data; six core resets under ACT and PRE at the
       densest rate, each at another cycle of the pattern, with both channels restarting in step
     - case 3, R4
   * - ``test=packet_reset``
     - core reset between packets, in mid-packet, and 50 ps or 150 ps before a ``clk_fab`` edge
       with the last, a middle or the first beat of a packet offered
     - cases 4 and 5, R7
   * - ``test=registers``
     - ID, unlisted addresses, read-only writes, field widths, refusals while busy, STATUS with
       the hot bit and the monitor, queue levels, every sticky error, a disabled channel and a
       disabled rank (``REFRESHES`` read until it holds an odd value), access during a core reset
     - register access rules, sticky errors
   * - ``test=random +seed=1``, ``+seed=2``
     - compressed random traffic (DELTA and REPEAT), random idle cycles on ``s_axis``, random
       ``m_axis_tready``, read latency spread and gaps, bit flips, Stop and Start in the middle;
       seed 1 in per-bank refresh mode, seed 2 in all-bank mode
     - random run

The plan review findings R9 to R11 concern the floorplan and the clock tree and have no bench run;
their checks are the floorplan check and the sign-off's size and clocks checks.

The runs take about 6.5 s together on the development machine.

Model-check cases
~~~~~~~~~~~~~~~~~

Each counterexample of the model checks is repeated on the design, and each phase checks the
expected outcome of its case from the command log, besides the checker and the model. Cases that
need a refresh to fall due at a given cycle take the timer's phase from a refresh that nothing
held up, and fail when their situation was not reached.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checked
   * - ``mark_second_precharge``
     - restart
     - after Start, PREA to both ranks, then ACT bank 0 with row 21, then the RD; the RD compares
       clean
   * - ``pre_after_refpb``
     - refresh
     - every PRE and PREA of the rank after the REFpb, the start sequence's included, at least
       ``T_RFCPB`` after it; the DES or the Start would have let them go inside tRFCpb
   * - ``refpb_after_act``
     - refresh
     - every REFpb at least ``T_RRD`` after the ACT-2 before it, and in at least three steps exactly
       ``T_RRD`` after it
   * - ``start_storm``
     - restart
     - refresh intervals within 400 cycles plus the longest round (``T_RAS`` + 2 (``T_RPAB`` +
       ``T_PPD``) + 16), seven refreshes of each rank, a PREA to each rank for every second Start,
       ``refresh_overrun`` clear
   * - ``reopen_under_refresh``
     - restart
     - the RD exactly ``T_RCD`` after the re-open ACT, nothing between them, clean data; in one of
       at most five tries the refresh falls due between the ACT and the RD
   * - ``pair_then_next``
     - turnaround
     - rows of both ACTs, order ACT, ACT, WR, RD, one write with the WR's own pattern words, a
       clean RD, both channels in step
   * - ``limits_from_last_part``
     - turnaround
     - ACT to ACT exactly ``T_RRD``, ACT to RD exactly ``T_RCD``, CAS-2 to CAS-2 exactly ``T_R2W``,
       PRE to PRE exactly ``T_PPD``, with limits of 2 and the smallest CAS limits that keep DQ free

Not checked
-----------

- The engine adds no idle cycle: this is measured by the two throughput figures, and to the cycle
  only in the phases that check limits exactly or run both channels in step. Elsewhere each record
  is held to a lower bound (its gap and its limits).
- A DES retires exactly at t + 1 + gap: the bench sees no DES, so only a lower bound on the next
  record follows from it. That bound does include the rule that a DES at the head retires only
  after Start.
- The merge order while ``m_axis_tready`` is held low: the FIFO's fill level is not seen, so only
  the order within each channel is checked there.
- The refresh limits ``T_RFCAB``, ``T_RFCPB`` and ``T_PBR2PBR`` are held as lower bounds only, since
  the bench does not choose when a refresh issues.
- How soon a Stop acts: the bench knows only that the core has taken it once its busy bit reads
  clear. How soon a Start acts is specified now, and the locked bench holds it to its window
  (see `Start bound`_).
- The edge on which the mismatch FIFO's register file writes, a surviving mutant described below.
  Whether the APB side of the reset link sees the core reset was a second one, now caught.
- ``tmon_hot`` and ``CONTROL`` changes are checked through the refresh rate, not cycle by cycle.
- Scan mode: ``scan_mode`` stays 0 in every run.

Surviving mutants
-----------------

The sign-off's mutation check draws 30 mutants over all modules and 20 more in control logic. The
runs catch 29 of the first and 20 of the second on every configuration. The one that survives
changes no port that the specification defines. Mutant 94, below, survived until the locked bench
took the Start-window checks and is now caught by ``test=registers``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - ``wclk`` of ``u_mismatch.u_rf.u_macro`` inverted (``dre_rf_32x46``)
     - Equivalent in zero-delay simulation. The write enable, address and data of the register
       file (``write``, ``write_count`` and the waiting event in ``dre_mismatch``) come from flops
       on the rising edge of clk_core through logic without delay, so they hold for the whole cycle.
       The falling edge writes the same word to the same address half a cycle earlier. The clk_fab
       side reads a slot only after the write pointer that the next rising edge advances has passed
       its synchronizer, so it never sees the earlier write, and the slot being written is never
       the one being read. Only static timing tells the two apart, because the write path would
       get half a cycle.
   * - ``u_rst_core_at_p.held_n`` stuck at 0, so the pclk side of ``u_link_p`` always sees the core
       reset asserted
     - The pclk side then restarts its handshake at phase 01 with echo 00 on every APB reset,
       instead of stepping to the next odd phase and keeping its echo when the core is not in reset.
       The core side takes either as a new request. The reset link model (Model checks, "Reset link
       model") shows that with a clk_core edge between any two pclk edges no reset sequence or
       power-up state leads to a false, lost or doubled Start or a stale snapshot slice, with this
       input working or stuck. What the mutant moves is the cycle in which ``STATUS.core_reset``
       clears: the pclk side no longer works on the handshake while only its own reset is asserted,
       so the bit reads 0 from cycle p + 10 after ``presetn`` wherever the design gives p + 8 or
       p + 9 (p + 11 after a two-cycle ``presetn``, as in the design). No run of the locked bench
       reads the bit in those cycles. The interface specification now gives the cycle (Clocks and
       resets), and the locked bench, which now carries ``tests/cases/bench_start_window.patch``,
       kills the mutant (see `Start bound`_).

Release 1.1
-----------

Release 1.1 adds ``CONTROL.hot_rate``, which sets the refresh interval to ``T_REFI`` / 4 while the
die is hot. The release 1.0 testbench and model stay as they are. Their changes are the patches
``eco/hot_rate_model.patch`` and ``eco/hot_rate_bench.patch``, which ``make eco1-source`` applies
together with the RTL patch to a copy in ``build/eco1/src``. The ECO's sign-off configuration runs
the bench on that copy. No run is added.

The model gains the ``ID`` value, a model of ``CONTROL`` (set by the bench's APB writes and cleared
by ``presetn``) and the effective interval as a function of ``T_REFI``, the hot state and
``hot_rate``, in which an interval of 0 counts as 1. The bench takes every expected interval from
it. Exact distances are measured between refreshes of rank 0 while the queue is idle, because
nothing then holds a refresh up and each one issues a fixed number of cycles after its due flag.
Where traffic runs, the DRAM-side checker holds every rank to the interval plus or minus 150
cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 checks
   * - ``test=refresh``
     - - With ``T_REFI`` = 1003, so that both divisions round down: refreshes exactly 1,003 cycles
         apart with ``CONTROL`` at 0 and at 0x4 (``hot_rate`` alone), 501 at 0x1, and 250 at 0x5
         and at 0x6 with ``tmon_hot`` high, on both channels.
       - ``hot_rate`` set 350 cycles into a half-rate interval, past ``T_REFI`` / 4: a refresh
         within 16 cycles of the write, and the next one 250 cycles after it.
       - ``hot_rate`` cleared, ``hot_rate`` set, and ``hot`` cleared with ``hot_rate`` left set,
         each written just after a refresh: the next refresh exactly 501, 250 and 1,003 cycles
         after that one.
       - ``T_REFI`` of 0 to 4 at the quarter rate with ``T_RFCAB`` of 16: after a Clear at each
         value, ``refresh_overrun`` is set again on both channels, and every rank is refreshed at
         least every 24 cycles.
       - ``T_REFI`` = 1600 and ``T_RFCAB`` = 700, between the quarter and the half interval, with
         reads on both ranks that re-open their rows between the rounds: no error over five
         intervals at the half rate, then ``refresh_overrun`` on both channels at the quarter rate.
         Once the rate and ``T_RFCAB`` are set back, the rounds drain and the traffic completes.
   * - ``test=registers``
     - ``CONTROL`` reads 0 after reset, 0x7 after a write of 0xFFFFFFFF, 0 after a write of its
       complement, and each bit alone. ``ID`` reads 0x44524522. ``STATUS.hot`` stays clear with
       ``hot_rate`` alone.
   * - ``test=reset_core``
     - ``CONTROL`` = 0x5 (hot, ``hot_rate``) from the start, ``T_REFI`` = 1600. A ``CONTROL`` read
       in the first ``pclk`` cycle after the reset returns 0x5 without ``pslverr``. After the
       Apply the first refresh comes 400 to 464 cycles after it and the next two exactly 400 apart.
       Refreshes are now allowed before Start, next to the start sequence.
   * - ``test=reset_fab``
     - ``CONTROL`` = 0x5 and ``T_REFI`` = 1600 (it was 0xFFFF). The checker holds every rank to
       400 plus or minus 150 cycles through the fabric reset. ``CONTROL`` reads 0x5 in the first
       ``pclk`` cycle after it.
   * - ``test=reset_apb``
     - ``CONTROL`` = 0x5 and ``T_REFI`` = 1200 (it was the hot bit with 1000): 300 plus or minus
       150 cycles while running. After ``presetn``, ``ID`` is read in the first ``pclk`` cycle,
       ``CONTROL`` reads 0 and refresh returns to 1,200 plus or minus 150. ``CONTROL`` is also
       written 0x5 before the ``presetn`` while stopped and before each of the ten pairs, and reads
       0 in the first ``pclk`` cycle after each.
   * - ``test=restart``
     - the window at the hot rate comes from the model (400 cycles, as before)

The twelve runs simulate 345,000 cycles together, against 283,000 for release 1.0. Run back to
back on the development machine they take about 10.5 s, against about 9 s.

On release 1.0
~~~~~~~~~~~~~~

``eco/bench_on_release.sh`` (``make eco1-bench-release``) builds the patched testbench and model
with the release 1.0 RTL, runs ``test=refresh`` and ``test=registers`` past their first error,
and exits 0 only if a run fails. Both runs fail:

.. list-table::
   :header-rows: 1

   * - Run
     - Failures (first of each kind)
   * - ``test=refresh``
     - ``ch0 CONTROL 0x5: refresh interval: 501 cycles, expected exactly 250``;
       ``ch0 CONTROL 0x6 with tmon_hot: refresh interval: 501 cycles, expected exactly 250``;
       ``ch0 hot_rate set 350 cycles into the interval, written in cycles 33423 to 33439: refresh
       at 33574``; ``ch1 hot_rate set early in the interval: 501 cycles, expected exactly 250``;
       ``ERRORS 0x0000, expected 0x1010`` (no overrun at the quarter rate); 17 errors in all
   * - ``test=registers``
     - ``ID reads 0x44524512, expected 0x44524522``; ``CONTROL reads 0x00000003, expected
       0x00000007``; ``CONTROL bit 2 alone reads 0x00000000, expected 0x00000004``

Given the release 1.1 RTL instead (``sh eco/bench_on_release.sh build/eco1/src/rtl``), the script
reports that no run failed and exits 1.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

On the patched copy the sign-off's checks give:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - line coverage
     - 99.8% (1,021 of 1,023)
     - 90%
   * - branch coverage
     - 98.9% (462 of 467)
     - 90%
   * - mutants over all modules
     - 29 of 30 caught
     - 26
   * - mutants in control logic
     - 19 of 20 caught
     - 14

The two survivors are those of release 1.0 (see `Surviving mutants`_). No drawn mutant falls in the
new logic, so four were made by hand on a copy of the patched RTL and run with ``test=refresh``,
``test=registers``, ``test=reset_core`` and ``test=reset_apb``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - quarter interval whenever ``hot_rate`` is set, hot or not
     - refresh (``CONTROL 0x4: refresh interval: 250 cycles, expected exactly 1003``)
   * - ``hot_rate`` taken from the ``follow_monitor`` output of the synchronizer
     - refresh, reset_core, reset_apb
   * - ``CONTROL`` bit 2 reset to 1
     - registers, reset_apb
   * - ``hot_rate`` taken from ``CONTROL`` ahead of its synchronizer
     - none

The last one moves a change of rate by the two cycles of the synchronizer. The bench allows 16
cycles for a change to act, because the specification gives no exact figure, so the synchronizer
is left to the sign-off's crossings check, in which ``u_regs.control`` is a synchronized crossing.

Speed grade LPDDR4X-4266
------------------------

The grade runs the release 1.1 bench and model with four more patches, applied in this order after
the three patches of release 1.1. ``make g4266-source`` makes the copy in ``build/g4266/src``, and
its ``design.json`` gives clk_core as 0.9375 ns, which the sign-off passes to every run as
``+period_ns``. With the bench's 1 ps precision the half period is simulated as 0.469 ns, so the
period is 0.938 ns. A ``pclk`` cycle then spans 10.66 clk_core cycles instead of 8, and a
``clk_fab`` cycle 2.13 instead of 1.6. No run is added.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``grade/bench_4266.patch``
     - default clk_core period 0.9375 ns; ``FIGURE dfi_mbytes_per_s`` counts 8,533 MB/s for one
       word per cycle, so full rate on both channels prints 17,066
   * - ``grade/bench_4266_clock_ratio.patch``
     - the model takes Start from the cycle of the APB setup phase, in which the design takes a
       write, and holds only the DES records that fall due between a Stop and the next Start; the
       APB master drives ``psel`` and the address together; ``restart`` lifts the refresh minimum
       before it writes the hot bit
   * - ``grade/bench_4266_dqsck.patch``
     - the DQ occupancy check holds tDQSCK of 3 to 8 tCK (1.5 to 3.5 ns at tCK 0.46875 ns)
   * - ``grade/bench_4266_latency.patch``
     - ``WRLAT`` 9 and ``RDLAT`` 20 (write latency set A, RL with DBI on), with the ``T_R2W``,
       ``T_WRP`` and ``T_WTR`` that follow, in the bench's JEDEC limits and in ``turnaround``'s
       own read-to-write limit

The register file models in ``tb/macros`` compare ``$realtime``. They compared ``$time`` in
whole nanoseconds up to release 1.2, which is exact at 1.25 ns but reads two edges 0.938 ns apart
as one cycle. Every configuration's bench, gate-level runs and macro models read these files.

Limits
~~~~~~

The bench programs six limits for the 4266 bin and keeps the 3200 cycle counts for the rest. In
tCK of 0.46875 ns, with BL/2 = 8 and tWPRE = 2:

.. list-table::
   :header-rows: 1

   * - Limit
     - 3200 bench
     - Grade's bench
     - Derivation at 4266
   * - tDQSCK in the DQ check
     - 2 to 6 tCK
     - 3 to 8 tCK
     - 1.5 to 3.5 ns
   * - ``WRLAT``, ``RDLAT``
     - 7, 14
     - 9, 20
     - WL 18 (set A), RL 40 (DBI on)
   * - ``T_R2W``
     - 15
     - 20
     - RL 40 + 8 (tDQSCK) + 8 - WL 18 + 2 = 40 tCK
   * - ``T_WRP``
     - 26
     - 33
     - WL 18 + 8 + 1 + 39 (tWR 18 ns) = 66 tCK
   * - ``T_WTR``
     - 20
     - 25
     - WL 18 + 8 + 1 + 22 (tWTR 10 ns) = 49 tCK

``T_RCD`` 15, ``T_RP`` 15, ``T_RPAB`` 17, ``T_RAS`` 34, ``T_RC`` 48, ``T_RTP`` 6, ``T_RRD`` 8,
``T_FAW`` 32, ``T_CCD`` 4, ``T_PPD`` 2, ``T_CAS`` 4, ``T_RANK`` 7, ``T_RFCAB`` 224, ``T_RFCPB``
112, ``T_PBR2PBR`` 72 and ``T_REFI`` 3123 are still the 3200 counts, and so are the values that
single runs set. At 0.9375 ns most of them are shorter in nanoseconds than the bin allows (``T_RCD``
is 14.1 ns against tRCD of 18 ns, ``T_RFCAB`` 210 ns against 280 ns), so the bench drives a faster
part than a real 4266 one. The checker holds the design to the programmed counts, which is what the
design's function is judged by. The diagnostic copy below programs the bin's own counts.

Results
~~~~~~~

Run 019 ran the sign-off's bench, gate-level, coverage and mutant checks on the grade's copy at
0.9375 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, cycles
   * - ``test=workload``
     - 25,499, ``dfi_mbytes_per_s 17066``, ``ca_cmds_per_kcycle 2000``
   * - ``test=reset_core``
     - 33,516
   * - ``test=reset_fab``
     - 22,269
   * - ``test=reset_apb``
     - 31,171
   * - ``test=restart``
     - 43,154
   * - ``test=refresh``
     - 68,794
   * - ``test=turnaround``
     - 28,388
   * - ``test=short_reset``
     - 46,150
   * - ``test=packet_reset``
     - 16,597
   * - ``test=registers``
     - 34,028
   * - ``test=random +seed=1``
     - 21,128
   * - ``test=random +seed=2``
     - 23,858

All twelve pass, and so do the same runs on the synthesized and the final netlist from each of the
four starting states. Coverage and mutants are the grade's own, on its copy at its clock:

.. list-table::
   :header-rows: 1

   * - Check
     - 4266 grade
     - Release 1.1
     - Bar
   * - line coverage
     - 99.8% (1,021 of 1,023)
     - 99.8% (1,021 of 1,023)
     - 90%
   * - branch coverage
     - 98.9% (462 of 467)
     - 98.9% (462 of 467)
     - 90%
   * - mutants over all modules
     - 29 of 30 caught
     - 29 of 30 caught
     - 85%
   * - mutants in control logic
     - 19 of 20 caught
     - 19 of 20 caught
     - 70%

The two survivors are those of release 1.0 and 1.1 (see `Surviving mutants`_). The bench that
would kill each is locked, so each is listed here with its test:

- ``wclk`` of ``u_mismatch.u_rf.u_macro`` inverted: an assertion in the bench, or in the register
  file model, that ``wclk`` rises only with clk_core, or a gate-level run with the macro's write
  setup time in its model. Zero-delay simulation cannot tell the two edges apart.
- ``u_rst_core_at_p.held_n`` stuck at 0: reads of ``STATUS.core_reset`` in the cycles around its
  specified clear after ``presetn``. ``tests/cases/bench_start_window.patch`` adds them to
  ``registers``, which then fails on the copy with this mutant (see `Start bound`_).

The points not covered are release 1.1's, at the same lines: the two lines of the ``RDLAT`` clamp
above 24 in ``dre_compare`` (lines 46 and 47), and the branches at ``dre_bank_timer`` line 54,
``dre_compare`` line 46, ``dre_refresh`` line 66 and ``dre_scheduler`` lines 427 and 508.

At release 1.2
~~~~~~~~~~~~~~

Release 1.2 ran the grade with ``grade/bench_4266.patch`` alone, and five runs failed at
0.9375 ns on faults of the bench at the new clock ratio, not of the design (run 017, review row
G11): the register file models' ``$time`` (``refresh``, ``turnaround``, ``packet_reset``), the
model's Start taken from the end of the APB write, two cycles after the design takes it
(``reset_apb``), and the 600-cycle refresh minimum held against a hot bit that arrived 521 cycles
into the interval (``restart``). Behind the last, Verilator ran the APB master's staggered delayed
assignments so that ``psel`` reached the bus up to 0.4 ns ahead of the address. Run 018 mended each
in a diagnostic copy, and release 1.3 takes the mends into the bench as above. Every run gave
BENCH PASS at 1.25 ns with the release 1.2 bench, and the configurations at 1.25 ns pass with the
corrected macro models as before.

Start bound
~~~~~~~~~~~

The interface specification ("Start timing") puts the first command after a Start in cycle m + 7,
or m + 8 when the first synchronizer flop resolves late, where m is the clk_core cycle in which the
``pclk`` edge that ends the setup phase of the ``COMMAND`` write falls. The figures follow from the
path of the write into clk_core:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
   * - ``command_request`` toggles on the setup edge (``dre_regs``)
     - within cycle m
   * - first and second synchronizer flop (``dre_sync``, ``command_view``)
     - m+1, m+2
   * - ``pulse_pending[0]``, then ``start`` (``dre_regs_core``)
     - m+3, m+4
   * - the scheduler takes the Start (``running``, ``seq_active``)
     - m+5
   * - ``issue_part`` is the PREA, then the DFI command register
     - m+6, m+7

Counted from the end of the access phase, in cycle n, that is n - 1 to n at 1.25 ns and n - 4 to
n - 2 at 0.9375 ns. In the bench the ``pclk`` edges never meet a clk_core edge at either period,
so the first flop never resolves late and the design gives m + 7.

The locked bench holds a Start only to m. The grade's model retires a DES held over a Stop no
earlier than m, the model of releases 1.0 and 1.1 no earlier than the cycle in which the write
completes (m + 9 at 1.25 ns in Verilator), and neither holds the start sequence's PREA at all.
So copies of the RTL that start 1, 2 or 4 cycles early pass every run of the grade's bench.

``tests/cases/bench_start_window.patch`` checks the window and the cycle in which
``STATUS.core_reset`` clears. It touches only lines that the three configurations share, so the one
patch applies on top of the locked files (release 1.0), on top of ``eco/hot_rate_model.patch`` and
``eco/hot_rate_bench.patch`` (release 1.1) and on top of the grade's patches. It is not yet part of
any sign-off bench.

- A monitor takes m from the ``pclk`` edge that ends the setup phase of every ``COMMAND`` write and
  reads ``pslverr`` 10 ps after it. A Start that is answered without ``pslverr`` and begins a start
  sequence of its own gives each rank of that sequence a floor of m + 7. In the model, a PREA read
  as the start sequence's before its floor leaves that reading without a next view ("start PREA to
  rank R at cycle C, before the Start can act at F"). A Start that may share a sequence still
  pending, and the sequence of a channel that becomes ready through an Apply or ``init_complete``,
  get no floor, because the window does not apply to them.
- If the first command on the channel after such a Start is a PREA, it must leave by m + 8 or by
  the first cycle that the checker's limits allowed for a PREA to that rank at the setup edge,
  whichever is later ("start PREA to rank R after the Start's latest cycle L"). A late PREA that
  could also open an all-bank refresh round (banks of the rank open in some view) fails unless the
  next command is a REFab to that rank. Any other first command ends the watch, since only a
  refresh round may go first. Within 1,100 cycles of an Apply the latest cycle is not checked,
  because the checker's limits may then be the smaller of the old and new value.
- ``registers`` gains a last phase that resets ``presetn`` alone for 2, 3, 4 and 6 ``pclk``
  cycles, then both resets with ``core_rst_n`` released 0, 1 and 3 edges ahead of ``presetn``, and
  reads ``STATUS`` once in the last cycle in which ``core_reset`` must read 1 and once in the first
  in which it must read 0 (14 resets, K from 8 to 11).

The patch leaves the bound on a record behind a held DES as it is. The specification lets that DES
retire in the cycle after the sequence's last PREA, so with one rank enabled and gaps of 0 the
record may leave in m + 9. The grade's bound (m) lies below that, but the bound of releases 1.0
and 1.1 (the write's completion, m + 9, so the record from m + 10) is one cycle tighter than the
specification. No run has failed on it, and the patch leaves it open.

Five RTL copies in ``tests/cases`` are plain patches of the locked RTL, each applied after the
grade's patches:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
   * - ``rtl_start_early1_one_flop.patch``
     - the Start toggle passes one synchronizer flop instead of two (1 cycle early)
   * - ``rtl_start_early2_no_pending.patch``
     - one flop, and ``start`` set from the toggle without ``pulse_pending`` (2 cycles early)
   * - ``rtl_start_early4_unsynchronized.patch``
     - ``start`` decoded straight from the ``pclk`` toggle (4 cycles early)
   * - ``rtl_start_late2_two_stages.patch``
     - two more registers behind ``pulse_pending`` (2 cycles late)
   * - ``rtl_core_reset_at_p_stuck.patch``
     - ``far_rst_b_n`` of ``u_link_p`` tied to ``scan_mode``, which is mutant 94 (``held_n`` of
       ``u_rst_core_at_p`` stuck at 0)

``make start-window`` makes each configuration's copy with the patch and each RTL copy on the grade
with and without it, builds and runs all twelve runs of each in Verilator through
``scripts/bench.sh``, THREADS benches at a time on THREADS processors, and judges them. A
configuration must pass every run. A copy must fail at least one run on its own check, and every
run that fails must fail on a check of the bench, not on the build, a crash or a time-out; without
the patch it must pass. With THREADS=4, beside a layout run, the benches took 885 s in run 021,
nearly all of it in the 13 Verilator builds. CI runs the target, and ``make start-reopen``, at the
end of its diagnostic lane, once the flow lanes have ended (458 s and 233 s with 8 threads).

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Runs passed, failed
     - Failing check
   * - release 1.0
     - release 1.0 with the patch
     - 12, 0
     -
   * - release 1.1
     - release 1.1 with the patch
     - 12, 0
     -
   * - 4266 grade
     - grade with the patch
     - 12, 0
     -
   * - ``start_early1_one_flop``
     - grade
     - 12, 0
     -
   * -
     - grade with the patch
     - 4, 8
     - start PREA before the Start can act (7 runs), PREA between a refresh PREA and its REFab
       (``turnaround``)
   * - ``start_early2_no_pending``
     - grade
     - 12, 0
     -
   * -
     - grade with the patch
     - 4, 8
     - as above
   * - ``start_early4_unsynchronized``
     - grade
     - 12, 0
     -
   * -
     - grade with the patch
     - 4, 8
     - as above
   * - ``start_late2_two_stages``
     - grade
     - 12, 0
     -
   * -
     - grade with the patch
     - 7, 5
     - start PREA after the Start's latest cycle (``reset_apb``, ``restart``, ``refresh``,
       ``short_reset``, ``registers``)
   * - ``core_reset_at_p_stuck``
     - grade
     - 12, 0
     -
   * -
     - grade with the patch
     - 11, 1
     - ``registers``: ``STATUS.core_reset 1 in pclk cycle 9 after presetn (presetn alone, low at 4
       edges), expected 0``

The runs that pass keep their printed figures, except that ``registers`` runs longer: 34,526 cycles
at release 1.0 (27,991 before), 35,462 at release 1.1 (28,927) and 42,738 in the grade (34,028).
The early copies pass ``workload``, ``reset_core``, ``reset_fab`` and ``packet_reset``, where every
Start follows the Apply that made the channel ready and shares its sequence. In ``turnaround`` the
early PREA was also readable as a refresh PREA, and that reading failed one command later. The
mutant fails at the first read that tells it apart from the design, ``presetn`` alone for 4 cycles.

Diagnostic copies
~~~~~~~~~~~~~~~~~

Three copies of the grade's bench stand outside its sign-off. Each is the grade's copy with one
more patch.

JEDEC limits. ``tests/cases/bench_limits_jedec_4266.patch`` programs every limit from the JEDEC
LPDDR4 values of the 4266 bin at tCK 0.46875 ns, each rounded up to whole tCK and then to whole
clk_core cycles (``T_REFI``, a maximum, rounded down). The density is the 3200 bench's (tRFCab
280 ns). ``make g4266-bench-jedec`` runs it in Verilator and ``make g4266-sim-jedec`` in the
simulator.

.. list-table::
   :header-rows: 1

   * - Limit
     - JEDEC at 4266
     - 3200 bench
     - JEDEC copy
   * - ``T_RCD``, ``T_RP``
     - 18 ns
     - 15
     - 20
   * - ``T_RPAB``
     - 21 ns
     - 17
     - 23
   * - ``T_RAS``
     - 42 ns
     - 34
     - 45
   * - ``T_RC``
     - tRAS + tRPpb, 60 ns
     - 48
     - 64
   * - ``T_RTP``
     - tRTP 7.5 ns, 8 nCK
     - 6
     - 8
   * - ``T_RRD``, ``T_FAW``
     - 7.5 ns, 30 ns
     - 8, 32
     - 8, 32
   * - ``T_CCD``, ``T_CAS``, ``T_PPD``
     - 8, 8, 4 nCK
     - 4, 4, 2
     - 4, 4, 2
   * - ``T_WRP``, ``T_WTR``, ``T_R2W``
     - as above
     - 26, 20, 15
     - 33, 25, 20
   * - ``T_RANK``
     - BL/2 + 5 + tRPST 1 nCK
     - 7
     - 7
   * - ``T_RFCAB``, ``T_RFCPB``, ``T_PBR2PBR``
     - 280, 140, 90 ns
     - 224, 112, 72
     - 299, 150, 96
   * - ``T_REFI``
     - 3.904 us
     - 3123
     - 4164

Two runs set values that no 4266 part allows at these limits, and the patch changes them:
``registers`` sets ``T_RFCAB`` back to 299 (it was 224), and the quarter-rate phase of ``refresh``
uses ``T_REFI`` 1403 (it was 1003, whose quarter of 250 cycles is shorter than ``T_RFCAB``). Both
divisions still round down. The other runs' shorter ``T_REFI`` values only refresh more often.

All twelve runs pass in Verilator. ``workload`` gives ``dfi_mbytes_per_s 17066``, as with the 3200
counts, so no limit binds: its window lies inside 64 back-to-back reads of one open row with
refresh held off, which only ``T_CCD`` and ``T_CAS`` space, and those are the same in both bins.
The bench has no throughput window with row changes, so the figure does not show what the longer
row limits cost. ``reset_core`` and ``reset_fab`` take about twice as many cycles, since each
refresh round at 400 cycles keeps a rank busy for about 322 of them.

In the simulator eleven runs pass and ``restart`` fails (``ch1 cycle 26099: REFab between a
re-open ACT and its RD or WR``). The design follows the specification: a Stop held the WR of a
re-open ACT, the start sequence's PREA at the next Start closed the bank, the pending refresh went
first, and the row was opened again before its WR. The model keeps its re-open flag through the
Stop and that PREA, and judges refreshes by the bench's own running flag, which rose between the
round's two REFabs. ``tests/cases/model_reopen_start.patch`` clears the flag at the start
sequence's PREA, and ``restart`` then passes with the same 54,635 cycles (``make g4266-sim-jedec
JEDEC_MEND=tests/cases/model_reopen_start.patch``). The failure stays in the copy as a listed
miss, which ``make g4266-sim-jedec-miss`` holds, and the locked model is not changed. The same
message appeared in the simulator at 1.25 ns in run 018. With the grade's own limits all twelve
runs pass in the simulator.

The mend changes no run of the three sign-off benches. Applied to the copies of release 1.0,
release 1.1 and the grade (``make start-reopen``, run 021), all twelve runs pass in Verilator with and without it, and every printed
figure (``cycles`` of each run, ``dfi_mbytes_per_s`` 12,800 at 1.25 ns and 17,066 in the grade,
``ca_cmds_per_kcycle`` 2,000) is the same, so in those benches the flag decides no verdict.

Register maxima. ``tests/cases/bench_latency_range.patch`` programs ``WRLAT`` 15 and ``RDLAT`` 24,
with ``T_R2W`` 18, ``T_WRP`` 39 and ``T_WTR`` 31. That setting covers the register range only: RL 48
tCK is no setting of the bin, and a DRAM's last beat would come 32.2 cycles after CAS-2 before any
PHY delay. ``make g4266-bench-range`` and ``make g4266-sim-range`` run it.

Event loss. The interface specification says that in the grade, reads that fail on every burst of
both channels overrun ``m_axis`` with ``m_axis_tready`` high. ``tests/cases/bench_event_rate.patch``
adds the run ``event_rate``. It loads 600 reads on one open row of each channel, with the entries of
the two channels alternating, before Start, so that the channels read in step at the command peak.
The PHY model flips every burst, and ``m_axis_tready`` must stay high. A monitor on ``m_axis``
takes the first gap in each channel's read numbers as the first loss. The run measures both clock
periods and predicts the loss point. Each burst of 4 clk_core cycles makes 2 events and drains 4
Tc/Tf, and the store of 35 events loses about 7 to the crossing, so the first loss comes near
(30.5 - 4.5 Tc/Tf) / (2 - 4 Tc/Tf) bursts. The run fails unless ``EVENTS`` is 600 on each channel
and equals the events received plus ``OVERFLOWS``, and unless the first loss lies within 10% of the
prediction, or no event is lost where none is predicted. ``make g4266-event-rate`` runs it in
Verilator at both clk_core periods with clk_fab at 2.0 ns, and ``make g4266-sim-event-rate`` in
the simulator:

.. list-table::
   :header-rows: 1

   * - Figure, ch0 / ch1
     - 0.9375 ns (simulated 0.938)
     - 1.25 ns
   * - predicted first loss
     - burst 229
     - none
   * - events made
     - 600 / 600
     - 600 / 600
   * - events received
     - 576 / 577
     - 600 / 600
   * - ``OVERFLOWS``
     - 24 / 23
     - 0 / 0
   * - first loss
     - burst 228 / 237 (cycles 11,049 / 11,085)
     - none

Both pass, in Verilator and in the simulator alike (run 019). On the release 1.2 bench the first
loss came at bursts 230 and 238 (run 018).

With the prediction moved by 100 bursts the run fails (run 018). The bench has no clk_fab argument,
so a run at 533.3 MHz, which the specification gives for loss-free events, was not made.

The DQ check with the grade's tDQSCK is seen to fail: with the 3200 ``T_R2W`` of 15 and
``WRLAT`` 7 / ``RDLAT`` 14, eight of the twelve runs fail (``ch0 cycle 7067: write burst on rank 0
overlaps the read burst``), since a 4266 part needs RL 28 + 8 + 8 - WL 14 + 2 = 32 tCK, 16 cycles
(run 018).

Stop on mismatch (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``CONTROL.stop_on_mismatch`` to the grade. Its bench and model changes are
``eco/stop_on_mismatch_model.patch`` and ``eco/stop_on_mismatch_bench.patch``, which ``make
eco2-source`` applies after the grade's patches and the RTL patch, in ``build/eco2/src``. The grade's
own bench and those of releases 1.0 and 1.1 are unchanged. No run is added.

The model gains ``ID`` version 3, bit 3 of ``CONTROL`` and a stop of the replay from a given cycle.
The bench judges each mismatching burst two cycles after its event, which is made in cycle e = r + 3
when the burst's last word is valid in cycle r. If the bit is set in e and the replay was started
with its setup edge in cycle m, with e at least m + 5, the event stops both channels, and the model
rejects any record or re-open ACT whose first part comes from e + 5 on. An event that may see
either value of the bit, or that falls in m + 4, is kept as a possible stop and holds nothing. The
specification does not say whether the ``pclk`` edge that writes ``CONTROL`` ends the setup or the
access phase, so the bench takes the old value up to the setup edge and the new one from two cycles
after the access edge. A set bit may act for 40 cycles after ``presetn`` falls and again until 120
cycles after it rises, while the link flushes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stop-on-mismatch checks
   * - ``test=turnaround``
     - A last phase with every limit at its smallest value. Both channels get the same records in
       the same beats: ACT, WR, then 24 groups of RD, ACT and PRE that put one part on DFI in every
       cycle, with the RDs of groups 8 to 11 failing. The first failing burst is on channel 0, then
       on channel 1, then on both in one cycle. On channel 1 a PRE to a closed bank follows each RD,
       so that a one-part command falls in e + 4. After each stop the last trace part on DFI must
       lie in e + 4 or e + 5, both channels must be in step, the three failing bursts behind the
       first must give three more events on ``m_axis`` and in ``EVENTS``, ``STATUS`` must show
       neither running nor stop_busy, and ``QUEUE_LEVEL`` must equal the records left. While the
       first stop lasts, ``T_REFI`` is 400 and rank 0 is refreshed exactly every 400 cycles. Each
       Start must replay the rest of the records once and in order. Then the bit is set while every
       fifth cycle makes an event, and the replay must stop on the first event that may see the new
       value. With the bit clear again the rest runs to its end without a Start. Last, the bit is
       cleared while running, and failing bursts 100 cycles later stop nothing.
   * - ``test=reset_core``
     - ``CONTROL`` 0xD, a core reset under passing reads, ``CONTROL`` read in the first ``pclk``
       cycle after it, then Apply, Start and one failing burst, which stops the replay with records
       left. The next Start finishes them.
   * - ``test=reset_fab``
     - ``CONTROL`` 0xD and a failing burst whose event comes while ``fab_rst_n`` is low. It must stop
       the replay and count in ``EVENTS``. Every record must replay after the next Start. ``ERRORS``
       may show event_overflow, which the specification leaves open for such an event.
   * - ``test=reset_apb``
     - ``CONTROL`` 0xD before each ``presetn``, which must read 0 after it. A failing burst made
       while ``presetn`` has been low for more than 40 cycles stops nothing. A write of 0x8 in the
       first ``pclk`` cycle after ``presetn`` reads back at once, and the next failing burst stops
       the replay.
   * - ``test=registers``
     - ``ID`` reads 0x44524532, ``CONTROL`` reads 0xF after a write of 0xFFFFFFFF, and bit 3 alone
       reads 0x8.

In ``turnaround`` the stops fell as below (clk_core cycles):

.. list-table::
   :header-rows: 1

   * - Case
     - Event e
     - Last trace command on both channels
   * - first failing burst on channel 0
     - 29,355
     - ACT at 29,359 and 29,360
   * - first failing burst on channel 1
     - 34,694
     - PRE of bank 7 at 34,698
   * - both channels in one cycle
     - 37,788
     - ACT at 37,792 and 37,793
   * - bit set while running (setup edge in 40,915, new value certain from 40,928)
     - 40,918 (40,913 and earlier did not stop)
     - ACT at 40,922 and 40,923

The five changed runs take 38,047 (``reset_core``, 33,516 before), 26,214 (``reset_fab``,
22,269), 35,190 (``reset_apb``, 31,171), 45,755 (``turnaround``, 28,388) and 42,791 cycles
(``registers``, 42,738). The twelve runs take about 10 s in Verilator on one core.

The sign-off's lock, design, bench, coverage and mutant checks on the copy give the figures of the
grade. All twelve runs pass, line coverage is 99.8%
(1,021 of 1,023), branch coverage 98.9% (462 of 467), and the runs catch 29 of 30 mutants over all
modules and 20 of 20 in control logic. The survivor is the ``wclk`` inversion of release 1.0 (see
`Surviving mutants`_). No drawn mutant falls in the new logic, so eight were made by hand on a copy
of the changed RTL and run with the five runs above:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - the stop takes channel 0's events only
     - turnaround
   * - the bit taken from the ``hot_rate`` output of the synchronizer
     - turnaround, reset_apb
   * - ``CONTROL`` bit 3 reset to 1
     - registers, reset_apb
   * - bit 3 not read back
     - registers, reset_core, reset_fab, reset_apb
   * - ``ID`` version 2
     - registers, reset_apb
   * - the stop pulse one cycle early
     - turnaround (last trace part in e + 3)
   * - the stop pulse one cycle late
     - turnaround, in the case with a one-part command in e + 4 only
   * - the bit taken ahead of its synchronizer
     - none

The last one moves a change of the bit by two cycles, which stays inside the window that the bench
allows for a ``CONTROL`` write (see below). The synchronizer is left to the sign-off's crossings
check, as for ``hot_rate``.

``eco/stop_on_mismatch_bench_on_release.sh`` (``make eco2-bench-release``) builds the patched bench
with the grade's RTL of release 1.4 and runs the five runs above past their first error. It exits
0 only if each of them fails on a stop-on-mismatch check. Each does, with failures such as ``ID
reads 0x44524522, expected 0x44524532``, ``ch0 cycle 29361: PRE issued at cycle 29361 as a record,
after the stop by the mismatch event of cycle 29355`` and ``STATUS 0x00003740 with running or
stop_busy set``. Given the release 1.5 RTL it exits 1.

Not checked:

- The exact cycle k + 1 from which a written bit acts. The bench knows k only to within the setup
  and access edges of the write. In ``turnaround`` the design acted on an event three cycles after
  the setup edge and eight before the access edge, which fits the specification only if the setup
  edge writes ``CONTROL``.
- A stop pulse in the cycle of the Start's pulse (an event in m + 4), and a Start written while
  failing bursts issued before it still return.
- Whether an event lost in a fabric reset counts in ``OVERFLOWS``.
- That no stop pulse leaves during a core reset, because the reset stops the replay itself and no
  port shows the difference.
- A copy of the RTL that takes the bit ahead of its synchronizer, tried as a hand-made mutant,
  survives, since it moves the change by two cycles inside the window that the bench allows for
  the write edge. The specification now says that the edge ending the setup phase writes
  ``CONTROL``, so the window can be narrowed to k + 1 and k + 2. Seven other hand-made mutants of
  the new logic (one channel's events only, the wrong synchronizer output, bit 3 reset to 1, bit 3
  not read back, ``ID`` version 2, the stop one cycle early and one cycle late) are caught.

Tests of the replay mends
-------------------------

Five faults against JEDEC LPDDR4 and the specification are mended in the source of every
configuration by three RTL patches, applied after each grade's own: ``mend/ingest_rtl.patch`` (a beat
with two entries of one channel took three cycles, because the ingest read ahead on the guess that
the beat would be taken), ``mend/refresh_rtl.patch`` (refresh after a
``rank_enable`` change, and a PREA starved by per-bank refresh at the quarter rate) and
``mend/cke_rtl.patch`` (the ACT-1 row bits R11 and R16 swapped, and CKE without power-down entry and
exit timing). ``mend/replay_model.patch`` and ``mend/replay_bench.patch`` carry the model and bench
changes: the checker decodes ACT-1 by the truth table and flags a command inside tXP of a ``cke``
rise, a ``cke`` fall before tRDPDEN or tWRPDEN, a change within tCKE of the last and a change within
tCMDCKE of a command part. The model drops the REFRESH of a rank that an Apply disables.

A sixth fault, ``cke`` taken to 0 at once by a core reset among bursts, is mended by
``mend/cke_reset_rtl.patch``, which builds on ``mend/cke_rtl.patch``. ``mend/cke_reset_bench.patch``
holds every ``cke`` change in a core reset to the same rules. In a core reset the checker also fails a ``cke`` that rises,
and one still high more than one cycle after the latest of its holds (tRDPDEN, tWRPDEN, tCMDCKE,
tCKE) or, with no hold, after cycle 8 of the reset. The extra cycle covers a synchronizer that
resolves late. The DFI model treats a burst whose pair completes within four cycles after
``core_rst_n`` rises as optional, since the core is still in reset then.

Two more faults are mended by ``mend/refresh_rounds_rtl.patch`` and ``mend/cke_reset_all_rtl.patch``.
Once 4 rounds were pending at the quarter rate, each new round refreshed the waiting PREA's rank
within tRFCpb and the PREA never issued, and the three resets low together among bursts took
``cke`` to 0 at once. ``mend/refresh_rounds_bench.patch`` moves the tRFCpb and postponement checks
of ``prea_refresh_hot`` into one function, which also fails a rank more than 8 rounds behind at any
logged command. ``mend/cke_reset_all_bench.patch`` applies every ``cke`` rule at every reset, and
fails a ``cke`` still high after all three resets have been low for 272 cycles.

``mend/cke_reset_all_clear_rtl.patch``, after ``mend/cke_reset_all_rtl.patch``, mends the last case
of that fault: the three resets and both ``init_complete`` inputs low together among bursts took
``cke`` to 0 at once, since that was the condition of the power-up clear. The CKE state is now
cleared once ``pclk`` has sampled the core reset at 48 edges in a row, when every hold has run
out. ``mend/cke_reset_all_clear_bench.patch`` leaves the checker only one exception to the ``cke``
rules, a change before the first command part.

``mend/cke_reset_hold_limits_rtl.patch``, after ``mend/cke_reset_all_clear_rtl.patch``, makes the
power-down hold after a CAS-2 take the ``RDLAT`` and ``WRLAT`` of the burst's data and the ``T_WRP``
that its counters load. The hold used to load with the limits of the cycle before the scheduler
took the CAS-2, so after an Apply among bursts a CAS-2 in m + 4 or m + 5 held ``cke`` with the old
values. ``mend/cke_reset_hold_limits_bench.patch`` gives the checker and the DFI model each burst's
own limits (Checks) and adds ``cke_apply_limits``.

The bench holds the resets for 12 clk_core cycles at power-up, shorter than the 50 ``pclk`` cycles
that the specification now asks for. Verilator starts every flop at zero, so the sign-off's runs
and the Verilator copies see no difference. The four-state copies of the 4266 grade's bench
(``make g4266-sim-range``, ``g4266-sim-jedec``, ``g4266-sim-jedec-miss`` and
``g4266-sim-event-rate``) start with every flop unknown; with 12 cycles ``cke`` was unknown in cycle
11 of every run, so they add ``tests/cases/bench_power_up_600ns.patch``, which holds the first
reset for 600 ns, a whole number of cycles of every clock. The sign-off's bench does not take that
patch: with it the 3200 grade's ``restart`` fails in Verilator (``ch0 cycle 22140: ACT issued at
cycle 22140, before its gap ends at 22186``), on release 1.11's RTL and on release 1.10's alike.
The cause was not found; the 4266 grade's four-state copies pass ``restart`` with the patch.

Twelve directed runs test the faults. They are not among the twelve sign-off runs. ``make
mend-tests`` runs each on both grades with every mend and on a copy without the RTL patch of its
fault, where it must fail with the message in ``mend/expected_failures.txt``; ``make mend-tests-bad``
shows the judgement failing on a wrong message. CI runs ``make mend-tests``.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - What it checks
   * - ``act_row_bits``
     - ACT-1 row bits
     - each ACT-1 word on the port against the truth table, with rows that set every CA bit
   * - ``beat_pairs``
     - beat of one channel
     - FULL ACTs paired by channel in a beat, both channels; CA parts per 1,000 cycles from 2,500
       cycles after Start at least 2,000 (1,875 at 0.9375 ns), in trace order. The trace re-opens
       open banks, so the checker and model are off for it
   * - ``beat_pairs_same_clock``
     - beat of one channel
     - ``clk_fab`` at the clk_core period, channel 0 only, two FULL PREs a beat: one record a cycle
   * - ``refresh_ranks``
     - refresh ranks
     - ``rank_enable`` 01 to 10 to 11, a rank disabled within a round and between a refresh
       precharge and its REFpb, every rank disabled with rounds pending; no refresh to a rank with
       its bit clear, no round that skips an enabled rank
   * - ``prea_refresh_hot``
     - PREA starved
     - the LPDDR4X-3200 limits of a 12 or 16 Gb die with ``hot`` and ``hot_rate`` (interval 97):
       the trace ACT, RD, PREA, ACT completes within 16 + 6 (``T_RFCPB`` + ``T_RPAB`` + interval)
       cycles, no precharge inside tRFCpb, no more than 8 rounds behind
   * - ``cke_entry``
     - CKE entry
     - channel 0 disabled during RD and WR bursts, ``init_complete`` falling and rank 1 disabled
       during RD: ``cke`` falls at RDLAT + 9, T_WRP + 1 or WRLAT + 6 after the last CAS-2
   * - ``cke_exit``
     - CKE exit
     - rank 1 enabled while PREs to it run, one every 10 cycles and two back to back: the first
       part to rank 1 at least 8 cycles after its ``cke`` rises
   * - ``cke_core_reset``
     - CKE at a core reset
     - ``core_rst_n`` low for 20 cycles 100 to 300 cycles into RD bursts, then WR bursts, then 3 and
       60 cycles into RD bursts (``WRLAT`` 6, ``RDLAT`` 8, ``T_WRP`` 6): the last burst still holds
       ``cke`` when the reset has taken effect, ``cke`` falls no earlier than its holds allow and is
       low before a 60-cycle reset ends
   * - ``prea_refresh_rounds``
     - PREA starved after 4 rounds
     - the limits of ``prea_refresh_hot``, 40 PREAs to rank 0, then ACT, RD and PRE to bank 2 on
       channel 0: the trace completes within a bound derived from the limits (6,700 cycles at
       1.25 ns), no precharge inside tRFCpb, no rank more than 8 rounds behind, no
       ``refresh_overrun``
   * - ``cke_reset_all``
     - CKE at all three resets
     - ``core_rst_n``, ``fab_rst_n`` and ``presetn`` low together for 40 cycles 100 to 300 cycles into
       RD bursts, then WR bursts, then for 300 cycles into RD bursts, with ``init_complete`` high
       (the limits of ``cke_core_reset``): the last burst still holds ``cke`` when the resets have
       taken effect and ``cke`` falls no earlier than its holds allow
   * - ``cke_reset_clear``
     - CKE at the resets with ``init_complete`` low
     - the three resets and both ``init_complete`` inputs low together for 40 cycles 100 to 300
       cycles into RD bursts, then WR bursts (the limits of ``cke_core_reset``); then ``T_WRP`` 200
       and ``core_rst_n`` low for 900 cycles, past the CKE clear, into WR bursts: each fall no
       earlier than its holds allow, and every later change within the rules
   * - ``cke_apply_limits``
     - CKE hold after an Apply
     - an Apply that disables channel 0 with ``RDLAT`` 4 to 17, ``WRLAT`` 4 to 12, ``T_WRP`` 6 to 20
       or ``T_WRP`` 20 to 6 while rank 0 bursts every 4 cycles (the limits of the specification's
       example, ``WRLAT`` 4, ``RDLAT`` 4); the trace is moved a cycle at a time until the last
       CAS-2 has fallen in m + 4 and in m + 5 (at most 16 tries, else the run fails). In every try
       ``cke`` of rank 0 must fall in exactly the cycle that the tRDPDEN, tWRPDEN and tCMDCKE rows
       give with each burst's own limits, and the last burst's data enable must end at its own
       latency

The 4266 grade's ``prea_refresh_hot`` takes the grade bench's own limits, which keep the 3200 counts
for the limits in ns. The CKE tests at each grade run at that grade's period only.

What ``cke_apply_limits`` and the per-burst limits leave out:

- The bench takes the earlier of the two cycles that the specification allows for an Apply (m + 4
  and m + 5), since a synchronizer never resolves late in simulation. A late resolution would show
  as a data enable error in the DFI model.
- The run's exact cycle counts tRDPDEN, tWRPDEN and tCMDCKE but not tCKE or the three cycles
  without a part after the channel stops; it requires the holds to end after m + 10, and in every
  try they end at m + 13 or later.
- The checker alone fails only an early fall, with tRDPDEN as JEDEC gives it, one cycle shorter
  than the design's at 1.25 ns. A fall one cycle early at that period, and a late fall after
  ``T_WRP`` is lowered, are caught by the run's own exact check only.
- The staged limits are recorded from the bench's APB writes through its bus task, which every
  write of ``T_WRP``, ``WRLAT`` and ``RDLAT`` uses.
- No run lowers ``WRLAT`` between back-to-back writes. With per-burst latencies the DFI model could
  then see two write bursts due in one cycle and lose one.

Three mutants of the sign-off's draw survive on both grades besides mutant 16 (run 028): bit 3 of
rank 1's CAS hold counter in channel 1's CKE logic stuck at 1 (90), in channel 0's refresh block
``|unserved`` stuck at 1 in the idle bank (93), and bit 3 of ``T_RC`` stuck at 1 in channel 0's
``rc_short`` flag (2). The first two lie in the mended logic, which the mends' own runs reach but the
twelve sign-off runs, on which mutants are judged, do not hold closely enough; the third shows only
with a ``T_RC`` of 0 or 1. Run 027's survivor 29, the head's rank select stuck at 0 in the
precharge-wait flag, is no longer in the draw (number 29 is now another mutant, caught), so it was not
judged in run 028 and stays listed. No run was added for these four.

In run 032 the survivors on every configuration are 2, 17, 92 and 109 (28 of 30, 18 of 20).
Mutant 92 is run 031's 93, ``|unserved`` stuck at 1. Mutant 90 of run 031 is not in this draw.
Mutant 109 holds the value that the CKE clear gives channel 1's ``blocked_once`` flag at 1; the
twelve runs never reach the clear, and by reasoning the mutant changes nothing, since the clear
also sets ``rank_awake``, without which the flag is not read, and the flag is loaded again a cycle
later. That was not proved, and no run was added for it.

In run 031 the survivors on every configuration were 2, 17, 90 and 93 (28 of 30, 18 of 20). Mutant
17 is the mismatch register file's write clock inverted, the mutation that runs 028 to 030 drew
as 16. Run 030's mutant 19, the APB reset stuck high in the CKE clear, left with that reset. A clear
that never comes is invisible to the bench, since Verilator starts every flop at zero; the
four-state check fails on one (``make mend-fourstate-bad``, ``tests/cases/rtl_cke_clear_cut.patch``):
``cke`` is unknown in all 400 samples after the resets. The twelve sign-off runs never hold the
core reset for the 48 ``pclk`` edges of the clear, so its line and branch in ``dre_channel`` are not
covered there (run 031: 98.9% of lines, 98.8% of branches; run 032, with the hold's registers on
the clear as well: 98.2% and 98.6%).
