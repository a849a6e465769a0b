Release 1.12: the CKE hold takes the limits of its burst
========================================================

After an Apply that changed ``RDLAT``, ``WRLAT`` or ``T_WRP`` while bursts ran, a CAS-2 in cycle
m + 4 or m + 5 held ``cke`` with the old values. The hold loaded in the cycle in which the scheduler
took the CAS-2, from registers a cycle behind the limits, while the data path takes its latency a
cycle after the CAS-2 and the bank counters take ``T_WRP`` in the CAS-2's own cycle. With
``RDLAT`` raised from 4 to 17, ``cke`` fell 13 cycles after the last CAS-2 instead of 26, before the
burst's read data. This run mends the hold in the source of every configuration, lays out the 3200
grade, the 4266 grade and the north-edge derivative again from synthesis, and signs each off once
with ``--record``, one at a time, in the project's build folder.

The mend
--------

``mend/cke_reset_hold_limits_rtl.patch`` (after ``mend/cke_reset_all_clear_rtl.patch``) loads the
hold two cycles after the scheduler takes the CAS-2, two cycles shorter. By then ``read_hold`` and
``write_hold`` hold the ``RDLAT`` and ``WRLAT`` of the cycle after the CAS-2, which the burst's data
uses, and the ``T_WRP`` of the CAS-2's own cycle, which its bank counter loaded. The CAS-2's rank
and kind follow in two flops each. The registers are cleared only by the CKE clear, so a CAS-2 that
leaves in the first cycle of a core reset is held with its own limits. Without an Apply the hold
ends in the same cycle as before, since the RD-1 and the CAS-2 keep it above zero through tCMDCKE
for those two cycles; ``cke_entry``, which checks the fall to the cycle, passes on both grades. The
change adds 14 flops to each channel.

``cke_apply_limits`` (``mend/cke_reset_hold_limits_bench.patch``) moves the trace a cycle at a time
until the last CAS-2 has fallen in m + 4 and in m + 5 for each of four Applies, and checks the
cycle of the fall exactly. The checker now holds each burst to its own latency and ``T_WRP``, and
the DFI model times each burst's data enables with its own latency. Cycles of the 3200 grade
(clk_core 1.25 ns, ``pclk`` 100 MHz), expected fall from the entry rules:

.. code-block:: text

   Apply                 m      last CAS-2   expected   with the mend   without it
   RDLAT 4 to 17         4006   m + 4        4036       4036            4023
   RDLAT 4 to 17         6014   m + 5        6045       6045            6032
   WRLAT 4 to 12         10150  m + 4        10172      10172           10164
   WRLAT 4 to 12         11878  m + 5        11901      11901           11893
   T_WRP 6 to 20         15734  m + 4        15748      15748           15748
   T_WRP 6 to 20         17462  m + 5        17488      17488           17477
   T_WRP 20 to 6         21318  m + 4        21343      21343           21343
   T_WRP 20 to 6         23046  m + 5        23068      23068           23072

A last CAS-2 in m + 6 gave the expected cycle on both copies, and so does the CAS-2 in m + 4 of a
``T_WRP`` change, which loads the old value. In the 4266 grade the same six cases fail without
the mend. ``make mend-tests`` runs the copy without the patch to its first failure, the checker's
``cke of rank 0 fell 13 cycles after a READ's CAS-2, before tRDPDEN (25)`` at 1.25 ns (26 at
0.9375 ns); the table's "without" column comes from a run of that copy with the error limit
raised. ``make mend-tests`` gives 24 verdicts, all pass, on the files of commit ``553d07b``: the
twelve runs pass with every mend on both grades, and each fails on its own fault without its RTL
patch.

Layouts
-------

``make finish``, ``make g4266-finish`` and ``make north-finish`` ran every stage from synthesis,
with the default 8 threads, on a machine whose build folder started empty. Two of the project's
own checks failed on the first layouts, and neither fault lay in the design:

- The 4266 grade's scan check found no load on ``scan_in[2]`` and 182 flops on no chain. Hold
  repair for shift mode had put 17 buffers between the port and its first flop, and the check
  stopped following buffers at a depth of 16. The bound now only stops a loop
  (``scripts/scan_shift.py``); the chain is whole, and ``make check-scan-shift-bad`` still fails.
- The derivative's floorplan check failed on the mismatch FIFO: 42 of its register file's cells
  were placed in the 16 um of rows between its back and the west core edge, and the mean of its
  logic came 1.3 um west of its centre, while its pins face east. A partial blockage at 10%
  density now holds those rows during global placement, as the south port strip is held
  (``back_strip_macros`` in ``north/settings.tcl``). The mean moved to 30.9 um, east of the centre
  at 20.3 um. The grades list no such macro, and their layouts came out the same again.

In the 4266 grade, shift-mode hold repair strung 17 and 16 buffers on ``scan_in[2]`` and
``scan_in[0]``, whose first flops lie in clk_fab and pclk. In functional mode those paths are
bounded by one clk_core period from the port's 250 ps input delay, and after detailed routing they
missed by 145.6 and 107.0 ps. The flow's ECO stage repaired them on the routed database (25 cells
resized, 202 buffers inserted, 0 router markers), to +9.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 3200 grade
     - 4266 grade
     - north-edge derivative
   * - synthesized cells and flops (flow's table; run 031)
     - 51,503, 13,006 (51,573, 12,978)
     - 52,334, 13,009 (51,664, 12,981)
     - 52,334, 13,009 (51,664, 12,981)
   * - utilization at the floorplan (run 031)
     - 53.21% (53.20%)
     - 53.48% (53.29%)
     - 53.48% (53.29%)
   * - ECO stage before repair, func setup SS, hold FF
     - +171.5 ps, +16.5 ps
     - -145.6 ps (``path_delay``, above), +13.8 ps; after repair +9.2 ps, +20.0 ps
     - +82.0 ps, +15.5 ps
   * - ECO stage before repair, shift setup SS, hold FF
     - +199.9 ps, +10.7 ps
     - +255.0 ps, +13.8 ps
     - +448.8 ps, +13.9 ps
   * - global routing overflow after the main iterations, final
     - 4 tracks, 0
     - 4 tracks, 0
     - 29 tracks, 0

In the derivative the DFI registers clock before the mean of all clk_core registers, as in run 031
(``make north-port-hold``, flow extraction at FF):

.. code-block:: text

   FIGURE hold dfi0 output    ports   86  worst    40.2 ps at dfi0_address_p1[4]  median    53.2 ps
   FIGURE hold dfi0 input     ports   67  worst    26.8 ps at dfi0_rddata_w1[30]  median    29.7 ps
   FIGURE hold dfi1 output    ports   86  worst    39.7 ps at dfi1_wrdata_p1[10]  median    51.6 ps
   FIGURE hold dfi1 input     ports   67  worst    22.3 ps at dfi1_rddata_w0[3]  median    32.3 ps
   FIGURE port registers 300, arrival against the mean of 11984 clk_core registers (158.8 ps): min -35.3 mean -27.8 max -20.4 ps

.. image:: 032_north_routed.png
   :width: 300

The derivative's routed block (``make north-picture``); ``032_grade_3200_routed.png`` and
``032_g4266_routed.png`` are the grades'.

Own checks and views:

.. code-block:: text

   make equivalence-final own-checks                  (3200 grade)
   Verdict: EQUIVALENT; SLVT 2.39%, clk_core insertion 299.0 ps, skew 26.7 / 5.3 / 6.5 ps,
   q_read -102.5 / -101.1 ps, hold buffers 6.59%, utilization 53.21%, 16 chains shifted
   (12,985 flops), four-state 0 unknown samples on the RTL and the netlist

   make g4266-equivalence-final g4266-own-checks      (4266 grade)
   Verdict: EQUIVALENT; SLVT 3.32%, clk_core insertion 295.8 ps, skew 16.8 / 13.0 / 8.7 ps,
   q_read -102.8 / -99.0 ps, hold buffers 5.47%, utilization 53.48%, 12,988 flops,
   four-state 0 unknown samples, spares 45 groups, 1,080 cells, reach 28.32 um

   make north-equivalence-final north-own-checks      (north-edge derivative)
   Verdict: EQUIVALENT; SLVT 3.15%, clk_core insertion 278.2 ps, skew 42.3 / 5.0 / 5.3 ps,
   q_read -99.8 / -99.5 ps, hold buffers 4.95%, utilization 53.48%, 12,988 flops,
   four-state 0 unknown samples, spares 46 groups, 1,104 cells, reach 27.20 um

``make compare-views``, ``make g4266-compare-views`` and ``make north-compare-views`` wrote each
configuration's views again, one corner a session; each passes its abstract and constraint checks,
and each Liberty view lies within 0.3, 0.5 and 0.4 ps of flat timing on its 18 arcs. ``make
north-compare-pins`` passes (649 pins) and fails its damaged copy on the three damaged pins. ``make
latency``, ``make g4266-latency`` and ``make north-latency`` give the integration notes' table.

Sign-off
--------

Each sign-off ran once with ``--record`` on the files of commit ``553d07b``, one at a time, after
the own checks and equivalence proofs above, with the command lines shown.

.. code-block:: text

   signoff run signoff/dre_top.toml -j 8 --record
   SIGNOFF PASS dre_top: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +178.8 ps  u_ch0.u_refresh.elapsed[0] -> u_ch0.u_refresh.due
     setup/shift/SS  +200.0 ps  tmon_hot -> u_regs.u_core.u_sync_hot.stage[0] (maximum delay)
     hold/func/FF    +16.0 ps;  hold/shift/FF +11.3 ps  s_axis_tdata[17] -> u_ingest.u_rf_lo.u_macro/wdata_in[17]
     port_skew/func/clk_core 19.9 ps at SS, 28.4 ps at FF (at most 62.5), u_ch1.u_sched.init_seen at 145.8, mean 174.2
     ir VDD 1.13 %, VSS 1.34 %; power 54.90 mW; coverage 98.2 / 98.6 %; mutants 28 of 30, 18 of 20

   signoff run signoff/dre_top_4266.toml -j 8 --record
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +7.5 ps    scan_in[0] -> u_regs.apb_prdata[1]/SI (one clk_core period, clk_core to pclk)
     setup/shift/SS  +252.7 ps  core_rst_n -> u_rst_core_at_fab.stage (maximum delay)
     hold/func/FF    +20.0 ps;  hold/shift/FF +16.2 ps  scan_in[8] -> u_ch0.u_pattern.fetch_address[6]/SI
     port_skew/func/clk_core 6.4 ps at SS, 16.6 ps at FF (at most 46.9)
     ir VDD 1.27 %, VSS 1.51 %; power 65.99 mW; coverage 98.2 / 98.6 %; mutants 28 of 30, 18 of 20

   signoff run signoff/dre_top_4266_north.toml -j 8 --record
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS   +81.9 ps   u_ch0.u_pattern.expected_head[4] -> u_ch0.u_compare.checked_lanes[0]
     setup/shift/SS  +447.5 ps  core_rst_n -> u_rst_core_at_p.stage (maximum delay)
     hold/func/FF    +15.6 ps;  hold/shift/FF +13.4 ps  u_ingest.read_gray[6] -> u_ingest.u_sync_read.stage[6]
     port_skew/func/clk_core 34.2 ps at SS, 35.3 ps at FF (at most 46.9), u_ch0.u_pattern.dfi_wrdata[30] at 123.5, mean 158.8
     ir VDD 0.96 %, VSS 1.27 %; power 65.82 mW; coverage 98.2 / 98.6 %; mutants 28 of 30, 18 of 20

The survivors are 2 and 17 among all modules and 90 and 93 in control logic on every
configuration, as in run 031. Coverage fell from 98.9 and 98.8% because the hold's new registers
are cleared by the CKE clear alone, which the twelve sign-off runs never reach: the clear's branch
in the scheduler and its seven lines join the clear's lines in ``dre_channel`` and the CKE block
among those not covered. The records in ``runs/signoff.csv`` are those of these three runs.

In the 4266 grade the worst setup path is the scan port path that the ECO stage repaired, 7.5 ps
at sign-off against 9.2 ps in the flow; the worst clk_core path has 38.8 ps in the flow (run 031:
about 107 ps), from ``u_ch1.u_refresh.bank_marked[4]`` to a bank gate. The derivative's DFI
registers clock 20 to 35 ps before the mean at FF, and its port registers keep 11.6 ps of the
46.9 ps bar (run 031: 23.5 ps).

CI
--

CI on a clean clone of ``e73894b`` with an empty ``HOME`` passed: 18 passed, 0 failed, in 78 min,
of which ``make mend-tests`` took 56 min for its 18 copies and gave 24 verdicts, all pass.

Not run or not closed
---------------------

- No sign-off ran under the release bars (``--release``) or on a clean clone.
- The 4266 grade keeps 9.2 ps (flow) on the scan port paths that its ECO stage repaired; the
  conflict between shift-mode hold and the functional-mode bound on those ports is not removed.
- ``cke_apply_limits`` takes the earlier of the two cycles that the specification allows after an
  Apply, and its exact check leaves out tCKE and the three cycles without a part
  (``doc/testbench.rst``, Tests of the replay mends). No run lowers ``WRLAT`` between back-to-back
  writes, where the DFI model could lose a write burst.
- Mutant 109, the value that the CKE clear gives ``blocked_once`` stuck at 1, survives; by
  reasoning it changes nothing, which was not proved. Mutants 2, 17 and 92 survive as before.
- The derivative's port registers keep 11.6 ps of their 46.9 ps bar, half of run 031's margin.
- The 3200 grade's ``restart`` with a 600 ns power-up reset was not run on this release.
