Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete
cases through it. A second review of the plan followed with five further cases. Each row gives the
failing case, its severity, the fix now in the specification or the plan, and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - READ to bank 0 then WRITE to bank 1 at gap 0 is gated only by tCCD, tWTR and the CAS spacing, so
       the write data lands on DQ while the read data is still returning (30 tCK needed at
       LPDDR4X-3200). READs to two ranks four cycles apart overlap by the dies' tDQSCK difference.
     - serious
     - per-channel read-to-write (``T_R2W``) and rank-switch (``T_RANK``) counters with registered
       ready flags
     - ``turnaround``, DQ-bus occupancy check in every run
   * - R2
     - All-bank refresh with three open banks sends the PREs two tCK apart against tPPD and follows
       them with REF after tRPpb instead of tRPab. Traces with PRE, PRE at gap 0 or PREA then ACT break
       the same rules.
     - serious
     - per-rank ``T_PPD`` counter; a PREA loads ``T_RPAB`` into every bank of its rank; the refresh
       sequence uses one PREA
     - ``refresh``, DRAM-side checker in every run
   * - R3
     - Both channels mismatching every word during back-to-back reads give two events a cycle into a
       FIFO that takes one and drains 0.625. A fixed-priority merge loses every channel 1 event.
     - serious
     - one event per mismatching burst with lane and word masks, a round-robin merge, a drop counter
       per channel
     - ``workload`` (full rate, no loss), ``turnaround`` (``tready`` held low)
   * - R4
     - A core reset alone after a Start replays a stale toggle as a second Start. An APB reset alone
       returns the limits in use to their reset values under running counters.
     - serious
     - limits staged on pclk and applied into clk_core shadow registers; a four-phase reset link
       clears both ends of every handshake
     - ``reset_core``, ``reset_apb``
   * - R5
     - A core reset right after ACT-1 leaves ACT-2 unsent; reads in flight return into an empty
       expected FIFO and misalign the compare; the counters forget a running tRFC.
     - serious
     - a started pair completes; read data is ignored for 64 cycles after a core reset; an unexpected
       word is dropped and flagged; the start sequence loads every counter with its full limit and
       sends PREA to each rank
     - ``reset_core``
   * - R6
     - With ``m_axis_tvalid`` high and ``tready`` low, a core reset drops ``tvalid`` without a
       transfer. ``s_axis_tready`` stays high while the logic behind it is already in reset.
     - serious
     - ``tready`` from a clk_fab register that falls before the ingest's clk_fab side is cleared; the
       ``m_axis`` output register is cleared by ``fab_rst_n`` alone
     - ``reset_core``, AXI4-Stream assertions in every run
   * - R7
     - A clk_fab reset alone leaves the unpacker's delta base and pending repeats, so the restarted
       trace is decoded against a stale base. A core reset alone lets the host continue mid-packet from
       a zero base.
     - serious
     - every packet starts with a FULL entry; the unpacker clears its state at each packet start and
       at every flush; after a flush that began mid-packet the rest of that packet is dropped
     - ``reset_fab``, ``reset_core``
   * - R8
     - The hot bit changes the refresh interval without a synchronizer, so a torn value can stretch
       the interval. With refresh tied to the replay, a long pattern reload misses the hot refresh
       rate.
     - serious
     - hot bit and ``tmon_hot`` synchronized and ORed; the interval compared with greater-or-equal;
       refresh runs whenever the channel is ready, started or not
     - ``restart`` (hot bit and ``tmon_hot`` mid-interval, reload while stopped), ``refresh``
   * - R9
     - The keep-out is only a placement and routing blockage, so tap and endcap insertion still puts
       cells on its rows.
     - serious
     - rows cut at the keep-out's edge before taps and endcaps
     - floorplan check in CI, seen to fail on a floorplan without the cut
   * - R10
     - The plan's outline came from too small a cell area and would reach 65 to 70% at routing.
     - serious
     - outline computed from the scan netlist's area at 53% of the core less the keep-out
     - first synthesis and the floorplan's utilization report (runs/)
   * - R11
     - DFI registers on two band trees meet the 80 ps skew target but lie 37.5 ps from their mean,
       beyond the plan's 30 ps for port registers. The plan misread the sign-off's bar, which on
       ASAP7 is 5% of the period or 30 ps; its clocks check passes in both modes.
     - serious
     - DFI registers of both channels on one trunk node beside the ``clk_core`` port
     - sign-off's clocks check, after the tree
   * - R12
     - The offset table credited the queue read with 100 ps while its capture registers were early
       too, and credited the issue loop, which no offset shortens.
     - minor
     - gain counted as launch less capture offset; no credit on the loop; the ``head`` group set from
       placed slack or dropped
     - offsets table from placed timing (plan, "Clocks and scheduled offsets")
   * - R13
     - IR drop was to be judged at the typical corner, while the requirement sets it at the slow one.
     - minor
     - IR judged at SS, also reported at TT
     - sign-off ir at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stop after ACT row 5 and the first READ, then Start: the start sequence's PREA closes row 5, and
       the second READ goes to an idle bank.
     - serious
     - the start sequence keeps every open row and marks it for re-opening, as a refresh precharge
       does
     - ``restart``
   * - S2
     - After a core reset alone the DRAM still has a row open, but the cleared open-row table lets a
       refresh (due during a long pattern load before Start) go out without a precharge, and the
       cleared counters ignore a running tRFC or tWR.
     - serious
     - the start sequence also runs when a channel becomes ready, and refresh waits for it
     - ``refresh``
   * - S3
     - A core reset of a few cycles clears the core's toggle history while the pclk toggle still holds
       an old Start, so the core sees a Start after the reset.
     - serious
     - the four-phase reset link holds both ends clear until each side has cleared and acknowledged;
       minimum reset width stated as two cycles of the reset's own clock
     - ``short_reset``
   * - S4
     - A core reset between packets makes the ingest discard the next complete packet.
     - serious
     - the clk_fab side keeps an in-packet flag; only the rest of a packet under way at the flush is
       dropped
     - ``packet_reset``
   * - S5
     - An asynchronously asserted reset drops ``s_axis_tready`` mid-cycle, so host and ingest can
       disagree on a beat; an asynchronously cleared toggle pair can give a false Start.
     - serious
     - every reset is synchronized on assertion as well as release; ``tready`` is a clk_fab register
     - ``packet_reset``, ``reset_apb``

Reset link model
----------------

The reset link model (Model checks, "Reset link model") was run after the RTL froze, on the link
between clk_core and pclk. It found one failing case, outside the specified clocks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - pclk faster than clk_core. A core reset whose copy on clk_core overlaps the tail of an APB
       reset restarts the core side of ``u_link_p`` at phase 01 while the pclk side still returns
       its echo of the core's previous 01. The core side takes it as the answer, runs for one cycle
       and sends a snapshot toggle that the pclk side captures after the core has cleared it, so
       every later status and counter read comes from the wrong slice. The surviving mutant that
       holds the core reset asserted on the pclk side reaches a port only under the same condition.
     - minor
     - none in the RTL. A reset link needs the clock of its side a to be at least as fast as the
       clock of its side b, and clk_core runs at eight times pclk and 1.6 times clk_fab.
     - reset link model, which passes with a clk_core edge between any two pclk edges and fails
       without


Release 1.1 (ECO 1)
-------------------

The change that adds ``CONTROL.hot_rate`` was worked through against the specification and the
release 1.0 netlist before the ECO was written. Its cases:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``T_REFI`` of 0 to 7 at the quarter rate gives an interval of 0 or 1, so a refresh falls due in
       every cycle, rounds pile up and the channel spends its time refreshing.
     - minor
     - none in the RTL, which treats 0 as 1 at every rate as release 1.0 does; the specification
       states the case and ``refresh_overrun`` flags it
     - ``refresh`` (``T_REFI`` 0 to 4 at 4x)
   * - E2
     - A hand netlist change that taps the address inputs for the ``ID`` decode gives a short path
       to ``apb_prdata`` in shift mode, where the tester can move the address at the scan clock's
       edge: hold -10.3 ps at SS. The release's timing ECO stage would answer it with its full
       repair (250 buffers, 3 cells moved).
     - serious for the ECO's targets
     - two hold buffers on the decode inside the ECO script
     - run 010, ``frozen`` and ``goals`` of ``dre_top_eco1``
   * - E3
     - ``hot_rate`` taken into clk_core without a synchronizer changes the rate two cycles early,
       which no bench run can tell from the specified behaviour.
     - minor
     - the bit goes through ``u_sync_hot`` like the other ``CONTROL`` bits
     - the sign-off's crossing check (``u_regs.control`` is a synchronized crossing)


Speed grade LPDDR4X-4266 (release 1.2)
--------------------------------------

The grade's job was reviewed against the budgets at 937.5 ps before it was taken up (G1 to G5).
The grade's plan (doc/grade_4266.rst) was then reviewed by a reviewer who had no part in it,
against the requirements and the first layout of the grade (G6 to G10). The last rows are faults
that the grade's runs found.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The DFI output budget was first written with the clock's insertion inside it. The
       constraints and the sign-off count it from the mean arrival at the registers, so that
       budget would have been short by the whole insertion.
     - serious
     - the plan derives the 459.4 ps inside the block from the mean arrival
     - DFI port paths at SS and FF in the grade's sign-off (run 016)
   * - G2
     - The release's floorplan sizing would grow the die for 27 um2 more cells, and the
       utilization window leaves 129 um2 for growth.
     - serious
     - the grade keeps release 1.1's outline (``outline_steps``); its netlist fits the window
       with 10,814 of 10,947 um2
     - the grade's utilization check and ``frozen`` (outline, ports, pins, pin order)
   * - G3
     - Scaled from the 3200 grade's slack, the issue loop lacks about 122 ps around the head
       registers, which no offset changes.
     - serious
     - synthesis and placement at 937.5 ps; the placed loop has +82.9 ps into the head and
       +57.6 ps out of it, and the ``head`` group stays unused
     - run 012 (worst path of each class), offsets table
   * - G4
     - The slack estimates cited the wrong run and understated the macro side.
     - minor
     - the placed run at 937.5 ps replaces them (queue read +135.7 ps before the offset)
     - run 012
   * - G5
     - ``WRLAT`` reaches 15, while write latency set B of the 4266 bin needs 17.
     - serious
     - set B is a limit of use of the grade in the specification and the README
     - the specification; the grade's bench runs ``WRLAT`` 9 and ``RDLAT`` 20, the largest
       covered latencies (G12)
   * - G6
     - The DFI registers came out 47.7 ps before the mean arrival of all clk_core registers at
       SS, against the sign-off's bar of 46.9 ps. The tap balance compares the taps on an
       estimate that under-reads the band trees by about 30 ps and the DFI tree by 7 ps.
     - serious
     - the balance counts a routing allowance of 25 ps on the band taps
       (``tap_route_allowance``); the DFI tap gets two more delay buffers
     - run 015, clocks check of run 016
   * - G7
     - At 1066.67 MHz, reads that fail on every burst of both channels make 533 M events per
       second against 500 M that ``m_axis`` drains, so events are dropped with
       ``m_axis_tready`` high after about 230 such bursts per channel (first written as 280, which
       left out the events held while the first event and the read pointer cross into clk_fab).
     - serious
     - a limit of use of the grade (clk_fab of at least 533.3 MHz for loss-free events)
     - diagnostic run ``event_rate`` (``make g4266-event-rate``, not in the sign-off's bench): at
       0.9375 ns the first loss is at bursts 230 and 238 of 600 (run 018), and 228 and 237 on
       the grade's bench of release 1.3 (run 019), every drop counted in ``OVERFLOWS``; at
       1.25 ns no event is lost
   * - G8
     - The clock pin of channel 0's pattern SRAM took its leaf from the DFI tap's tree, an RVT
       BUFx2, and came 83 ps after the mean (insertion 346.1 ps against 350).
     - serious
     - macro pins on clk_core take leaves of the north and south trees only
     - run 014 (insertion 303.1 ps), the own clock check
   * - G9
     - A trace of FULL entries only supplies 1,000 M records per second through the ingest,
       against 1,067 M at the two-part command peak.
     - minor
     - a limit of use of the grade; DELTA and REPEAT entries carry the rate
     - the specification; ``workload`` keeps 2,000 CA parts per 1,000 cycles
   * - G10
     - The plan gave 1,192 ps for the 3200 grade's logic budget (1,182.5 ps) and a DFI spread of
       20.5 ps, and the specification's throughput section gave only the 800 MHz figures. The
       reset link model and review row S5 state the clock ratios of the 3200 grade.
     - minor
     - the figures are corrected; the ratios at the grade (10.7 and 2.13) meet the same
       condition, clk_core no slower than the far side
     - document review
   * - G11
     - At 0.9375 ns five of the twelve bench runs fail on faults of the bench itself: the
       register-file models compare ``$time`` in whole ns, so two edges 0.938 ns apart read as
       one cycle (refresh, turnaround, packet_reset); the model retires a DES from the end of the
       bench's APB write while the design takes it in the setup cycle (reset_apb); the checker
       holds the normal refresh minimum when the hot bit arrives late in a longer pattern load
       (restart).
     - serious
     - none in the design; release 1.3 takes the mends of run 018 into the bench: the macro
       models compare ``$realtime`` in every configuration, and
       ``grade/bench_4266_clock_ratio.patch`` mends the model, the APB master and restart
     - the grade's sign-off, run 019 and release run 020: all twelve runs pass, and so do the
       gate-level runs, coverage and mutants at 0.9375 ns
   * - G12
     - Every bench run uses ``WRLAT`` 7 and ``RDLAT`` 14, so no run covers the grade's largest
       latencies (9 and 20, or 15 and 24).
     - minor
     - none in the design; the grade's bench programs ``WRLAT`` 9 and ``RDLAT`` 20 with the
       limits that follow (``grade/bench_4266_latency.patch``)
     - the grade's sign-off, run 019 and release run 020; the register maxima 15 and 24 in the
       diagnostic copy ``make g4266-bench-range`` (twelve of twelve, run 018)
   * - G13
     - The grade's bench checks DQ occupancy with the LPDDR4X-3200 tDQSCK of 2 to 6 tCK and
       programs the 3200 limits. With the 4266 tDQSCK of 3 to 8 tCK its ``T_R2W`` of 15 leaves
       a write burst 2 tCK into the read burst before it, so a read-to-write turn that a 4266
       part cannot take passes.
     - minor
     - none in the design, which issues the write at the programmed ``T_R2W``; the grade's bench
       checks tDQSCK of 3 to 8 tCK (``grade/bench_4266_dqsck.patch``) with ``T_R2W`` 20; the
       other limits stay the 3200 counts, and a diagnostic copy programs every limit of the bin
       (``make g4266-bench-jedec``)
     - the grade's sign-off, run 019 and release run 020; with the 3200 ``T_R2W`` eight runs fail
       the DQ check (run 018); the JEDEC copy passes twelve of twelve in Verilator (run 019)
   * - G14
     - Spare cells placed before the clock tree took sites that the tree builder used, and the
       grade's trees came out different: clk_core insertion 326.6 ps against 301.5 ps, and the
       DFI registers 25 ps after the rest of the clk_core registers.
     - serious
     - the spares go in after the tree (stage ``spares`` between the tree and repair), so that
       the placement and trees stay release 1.3's byte for byte (``doc/spares.rst``)
     - run 021: ``6_detail_place`` and ``7_cts`` equal release 1.3's; insertion 299.3 ps, the DFI
       port registers 13.3 ps from their mean; the grade's record and release sign-offs (runs 021
       and 022)
   * - G15
     - The specification gave no window for the first command after a Start, nor a cycle for
       ``STATUS.core_reset`` to clear after ``presetn``, so copies of the RTL that start up to 4
       cycles early and mutant 94 passed every run.
     - minor
     - none in the design; the interface specification gives both (Start timing; Clocks and
       resets), and ``tests/cases/bench_start_window.patch`` checks them outside the locked bench
     - run 021: ``make start-window`` passes on the three configurations and kills the copies that
       start 1, 2 and 4 cycles early and 2 late, and mutant 94; from release 1.5 the locked bench
       carries the checks, and the sign-off's mutant run catches mutant 94 on all three
       configurations (29 of 30, 20 of 20; run 023)
   * - G16
     - The first mapping of release 1.5's read-back terms joined them after the read multiplexer,
       so bit 3 of ``CONTROL`` and bit 4 of ``ID`` would have read 1 outside a read turn, where the
       RTL returns 0.
     - serious
     - the terms now pass the read turn (``u_regs._1029_``) like every other term of the
       multiplexer (``eco/stop_on_mismatch_map.txt``; ``doc/eco_stop_on_mismatch.rst``, Trial)
     - the sign-off's ``equiv`` and ``rtl`` failed on ``apb_prdata[3]`` and ``apb_prdata[4]`` with
       the first map and pass with the present one, as does the project's proof (run 023)

North-edge derivative (release 1.6)
-----------------------------------

The derivative's plan was reviewed before it was taken up, against release 1.5's floorplan, grade
and spare documents, constraints, flow scripts and records, and the macro LEFs. No serious fault
was found; three minor ones were.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With ``s_axis_*`` first on the south edge, the ingest would sit 47 um inside channel 0's
       half, so channel 1's queue could not also stand beside it; with ``m_axis_*`` at the east end,
       channel 0's compare-to-mismatch path would be about 200 um, not the planned 90 um.
     - minor
     - south order ``m_axis_*``, ``s_axis_*``, ``clk_fab``, ``fab_rst_n``, ``pclk``, ``presetn``,
       ``apb_*``, so that ``s_axis_*`` is centred near the split (85.2 um) and the ingest lies
       between the queues; the far channel's mismatch path is budgeted at about 200 um
     - run 025: placed ingest-to-queue +198.9 ps and compare-to-mismatch +356.3 ps (routed +323.5
       and +341.9 ps); the floorplan check holds the south order
   * - N2
     - With the DFI registers beside their pins an output path at FF is about 25 ps, so registers
       25 ps before the mean arrival would miss output hold by about 10 ps against a minimum
       output delay of 0 and 10 ps of uncertainty.
     - minor
     - the DFI tap is balanced at SS with the column taps, and its spread is reported at FF as well
       as SS; a delay cell on the earliest outputs stays the fallback and was not needed
     - run 025 (``make north-port-hold``): at FF the DFI registers arrive 0.6 to 5.1 ps before the
       mean, func hold at least +50.6 ps on every DFI output and +27.1 ps on every input; the
       sign-off's clocks and slack checks
   * - N3
     - ``clk_core`` at the middle of an evenly spread pin row lands at 73.8 um, so 38 ``dfi1_*``
       command pins would sit over channel 0's half.
     - minor
     - ``clk_core`` at the split (90.72 um), ``dfi0_*`` over 89.4 um west of it and ``dfi1_*`` over
       the 55.7 um east of it, ending 5 um west of the keep-out
     - the floorplan check (``clk_core`` at 90.732 um, ``dfi1_*`` to 146.27 um) and its bad case;
       the DFI port registers within 18.9 ps of the mean at SS (run 025)
   * - N4
     - With the 4266 grade's allowance of 25 ps on the band taps, the DFI registers came 26 ps
       after the mean of all clk_core registers and the latest 48.8 ps, against the sign-off's bar
       of 46.9 ps: the DFI tree, spread along the whole north edge, grew 19.3 ps from the balance
       loop's estimate to the routed layout and the band trees 11.6 and 12.1 ps (run 028).
     - serious
     - the derivative's own allowance, 8 ps on the DFI tap and none on the band taps
       (``north/settings.tcl``); the DFI tap gets two delay buffers in place of four
     - run 029: DFI registers 17.7 ps before to 18.2 ps after the mean at SS, 22.7 ps before to
       13.6 ps after at FF (``make north-port-hold``), func hold at least +45.7 ps on every DFI
       output and +26.3 ps on every input at FF; the sign-off's clocks check
