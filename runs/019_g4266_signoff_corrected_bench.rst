4266 grade: sign-off on the corrected bench
===========================================

The grade's bench now takes the mends of run 018 and the grade's own latencies and tDQSCK
(``grade/bench_4266_clock_ratio.patch``, ``grade/bench_4266_dqsck.patch``,
``grade/bench_4266_latency.patch`` in ``G4266_PATCHES``), and the register file models compare
``$realtime``. Nothing is pending. The layout, RTL and constraints are release 1.2's: every stage
of ``make g4266-finish`` was up to date, and the routed DEF is run 015's byte for byte. Two runs
were made on commit ``1168871``'s files, with 8 threads:

#. ``signoff run signoff/dre_top_4266.toml --only lock,design,bench,gatesim,coverage,mutants``
   (12 minutes).
#. ``make g4266-signoff SIGNOFF_FLAGS=--release``: the equivalence checker on the final netlist,
   the own checks and the whole sign-off under the release bars (45 minutes, beside the release
   flow of run 020).

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 16 (all): dre_rf_32x46.sv:13: u_ch0.u_pattern.u_sram.clk inverted at pin wclk of u_mismatch.u_rf.u_macro
         note: survivor 94 (control): dre_reset_sync.sv:14: u_rst_core_at_p.held_n stuck at 0
   PASS  record       18 of 18 items passed
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
            synth_cells=51231 die_area_um2=21947 power_mw=65.25 period_ns=0.9375
            setup_slack_ns=0.07386 hold_slack_ns=0.008943
   SIGNOFF PASS dre_top-4266: 30 passed; not applicable: antenna, rebuilt, levels, faults

All twelve runs pass at 0.9375 ns, and so does each on the synthesized and the final netlist from
the four starting states. Coverage is 99.8% of lines (1,021 of 1,023) and 98.9% of branches (462
of 467), and the mutant runs catch 29 of 30 mutants and 19 of 20 in control logic, the same
figures and the same two survivors as release 1.1 at 1.25 ns (``doc/testbench.rst``, Speed grade
LPDDR4X-4266, gives the run that would catch each).

The worst path of each mode, unchanged from runs 016 and 017:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Group
     - Startpoint
     - Endpoint
   * - func, setup SS
     - +73.9 ps
     - clk_core
     - ``u_ch1.u_sched.gap_elapsed[0]``
     - ``u_ch1.u_sched.gap_ok``
   * - func, hold FF
     - +13.3 ps
     - clk_core
     - ``scan_in[13]``
     - ``u_ch0.u_pattern.expected_words[23][42]/SI``
   * - shift, setup SS
     - +501.7 ps
     - path_delay
     - ``core_rst_n``
     - ``u_rst_core_at_p.stage``
   * - shift, hold FF
     - +8.9 ps
     - scan_clk
     - ``scan_in[13]``
     - ``u_ch0.u_pattern.expected_words[23][42]/SI``

Of the recorded figures, two moved, both with the bench: ``bench_cycles`` from 25,073 to 25,499
(+1.7%), since the runs now wait for the grade's longer latencies and turnarounds, and
``power_mw`` from 65.261 to 65.250, from the workload's changed activity. Both lie within the
record check's 2%. Port skew is 12.3, 21.6 and 26.6 ps at SS, TT and FF (bar 46.9), IR drop
1.51% on VSS, and every own check passed with release 1.2's figures (SLVT 3.74%, insertion
301.5 ps, ``q_read`` offsets -100.0 and -99.9 ps, utilization 52.85%).

Beside these, the diagnostic copies ran on the grade's bench:

.. list-table::
   :header-rows: 1

   * - Copy
     - Verilator
     - Simulator
   * - every limit from the 4266 bin's JEDEC values (``g4266-bench-jedec``)
     - 12 of 12, ``dfi_mbytes_per_s 17066``
     - 11 of 12: ``restart`` fails on the model's re-open flag (listed miss); 12 of 12 with
       ``tests/cases/model_reopen_start.patch``
   * - event loss (``g4266-event-rate``)
     - pass at both periods; first loss at bursts 228 and 237, 24 and 23 events counted in
       ``OVERFLOWS``
     - the same figures

``make g4266-sim-jedec-miss`` passes while the JEDEC copy fails exactly on that miss, and was seen
to fail with the mend applied (``the JEDEC copy no longer fails exactly on the listed miss``).

A probe of the model's Start bound, on scratch copies of the RTL only, found that the bound lies 7
cycles before the design's first command after a Start, and that copies starting 1, 2 and 4 cycles
early pass all twelve runs (``doc/testbench.rst``, Start bound).

Not run here: the hand-off views (run 020 builds them) and the bad-input tests of the own checks.
