4266 grade: diagnostic bench copies
===================================

The grade's sign-off bench programs ``WRLAT`` 7 and ``RDLAT`` 14 with the LPDDR4X-3200 limits,
checks DQ occupancy with the 3200 tDQSCK, and has no run that overruns ``m_axis``. This run adds
diagnostic copies of the bench for the three cases (review rows G7, G12 and G13) and runs them in
Verilator and in the simulator. No layout was built, and none of the copies enters the sign-off.
The runs were made on main at commit ``55e170b``, from the rules in ``grade/grade_4266.mk``; each
copy is the grade's source with the patches named below applied after the grade's own.

.. list-table::
   :header-rows: 1

   * - Copy (make target)
     - Patches after the grade's
     - Verilator
     - Simulator
   * - mended (``g4266-bench-mended``, ``g4266-sim-mended``)
     - ``bench_4266_mended``
     - 12 of 12
     - 12 of 12
   * - grade's tDQSCK at the 3200 limits (by hand, ``build/g4266/dqsck``)
     - ``bench_4266_mended``, ``bench_dqsck_4266``
     - 4 of 12, eight fail on DQ overlap
     - not run
   * - largest covered latencies (``g4266-bench-latency``, ``g4266-sim-latency``)
     - ``bench_4266_mended``, ``bench_dqsck_4266``, ``bench_latency_grade``
     - 12 of 12
     - 12 of 12
   * - register maxima (the same with ``LATENCY_PATCH``)
     - ``bench_4266_mended``, ``bench_dqsck_4266``, ``bench_latency_range``
     - 12 of 12
     - 12 of 12
   * - event loss (``g4266-event-rate``, ``g4266-sim-event-rate``)
     - ``bench_event_rate``
     - 2 of 2 (0.9375 and 1.25 ns)
     - 2 of 2

The eight failures with the grade's tDQSCK and the bench's own limits are all of one kind:

.. code-block:: text

   FAIL  +test=turnaround: dre_lpddr4_checker.sv:116: ch0 cycle 7067: write burst on rank 0 overlaps the read burst

A 4266 part needs RL 28 + 8 + 8 - WL 14 + 2 = 32 tCK, 16 cycles, from a read to a write, and the
bench programs ``T_R2W`` = 15. The design issued each write at the programmed spacing. With the
limits derived for WRLAT 9 and RDLAT 20 (``T_R2W`` 20, ``T_WRP`` 33, ``T_WTR`` 25) every run passes.

The event-loss run at 0.9375 ns, the same in both simulators:

.. code-block:: text

   FIGURE clk_core_ns 0.9380
   FIGURE predicted_loss_burst 229
   FIGURE ch0_events_made 600
   FIGURE ch0_events_received 577
   FIGURE ch0_overflows 23
   FIGURE ch0_first_loss_burst 230
   FIGURE ch1_first_loss_burst 238

At 1.25 ns all 600 events of each channel arrive. The interface specification had given the loss
from about the 280th burst, which left out the events held while the first event and the read
pointer cross into clk_fab; it now gives about 230.

Not run: the copies' coverage and mutants, gate-level runs of the copies, and a clk_fab of
533.3 MHz (the bench has no clk_fab argument). The simulator goes on past errors, so its verdict
counts a run as passed only with no error line (``tools/README.rst``).

Release 1.3 took the mended, tDQSCK and latency copies into the grade's bench, and their make
targets and patches were removed then (run 019). The register maxima and the event loss run on the
grade's copy since then.
