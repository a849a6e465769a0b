Release 1.11: the CKE clear timed on pclk
=========================================

Release 1.10 kept the CKE state through every reset but still cleared it, and took ``cke`` to 0 at
once, while all three resets and the channel's ``dfiC_init_complete`` were low. A PHY reset together
with the block drops ``init_complete`` with the resets, so among bursts that clear fell inside
tRDPDEN or tWRPDEN. This run replaces the clear in the source of every configuration, lays out the
3200 grade, the 4266 grade and the north-edge derivative again from synthesis, and signs each off
once with ``--record``, one at a time, in the project's build folder.

The clear
---------

The state needs a clear only at power-up, where its flops start unknown, and the four-state check
holds every control output known after the resets. In four-state simulation with the inputs held,
a flop that becomes known never changes again, so a counter without a reset never leaves the
unknown state, and a delay of N cycles before the clear takes N flops in a chain. On clk_core the
longest hold (``T_WRP`` of 255 and the change after it, under 270 cycles) took 264 flops and put
the floorplan outside its utilization window in run 030.

The clear now waits on ``pclk``, eight times slower at 100 MHz: a chain of 48 flops in ``dre_top``
fills while the pclk side samples the core reset, and its last stage reaches clk_core through a
two-flop synchronizer (``mend/cke_reset_all_clear_rtl.patch``, after
``mend/cke_reset_all_rtl.patch``). The clear comes at least 470 ns into a core reset, after the
longest hold has run out (337.5 ns at 1.25 ns), so in use it finds every ``cke`` at 0 and the state
that the rules left, which is the state that it sets. It holds with ``pclk`` at up to 139 MHz. At
power-up ``core_rst_n`` must stay low for 50 ``pclk`` cycles. ``dfiC_init_complete`` and the other
two resets no longer take part, so release 1.10's flop that sampled ``init_complete`` and the
reset that ORed the three domains are gone.

A one-off probe in a copy of the RTL (not kept) printed the clear in ``cke_reset_clear``'s
900-cycle core reset: it rose about 490 ns into the reset, with both channels' ``cke`` already 0
(rank 0's had fallen 200 cycles, 250 ns, into the reset through its ``T_WRP`` hold), and fell when
the reset ended.

.. code-block:: text

   cke_reset_clear, 3200 grade (RDLAT 8, WRLAT 6, T_WRP 6; the three resets and both init_complete
   low for 40 cycles; then T_WRP 200 and a 900-cycle core reset)
   without mend/cke_reset_all_clear_rtl.patch:  ch0 cycle 1363: cke of rank 0 fell 1 cycles after a
                                                READ's CAS-2, before tRDPDEN (16)
   with it:                                     RD: cke fell 17 cycles after the last CAS-2 (16
                                                needed); WR: 12 (12 needed); 900-cycle core reset:
                                                201 (201 needed)

``make mend-tests`` gives 22 verdicts, all pass, on the files of commit ``293ba49``. The four-state
bench now holds the resets for 1,000 ns (100 ``pclk`` cycles); with its former 400 ns the chain does
not fill and ``cke`` stays unknown in all 400 samples. ``make mend-fourstate-bad`` cuts the clear
(``tests/cases/rtl_cke_clear_cut.patch``) and fails in the same way. The sign-off's crossing check
asked for the new crossing, which ``signoff/dre_top_shared.toml`` now lists as a synchroniser.

Layouts
-------

``make finish``, ``make g4266-finish`` and ``make north-finish`` ran every stage from synthesis,
with the default 8 threads. The settings are run 030's, and no configuration needed a repair at the
ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 3200 grade
     - 4266 grade
     - north-edge derivative
   * - synthesized cells and flops (flow's table)
     - 51,573, 12,978
     - 51,664, 12,981
     - 51,664, 12,981
   * - utilization at the floorplan (run 030)
     - 53.20% (53.11%)
     - 53.29% (53.30%)
     - 53.29% (53.30%)
   * - ECO stage before repair, func setup SS, hold FF
     - +185.0 ps, +18.4 ps
     - +106.8 ps, +17.3 ps
     - +111.8 ps, +17.6 ps
   * - ECO stage before repair, shift setup SS, hold FF
     - +163.5 ps, +10.2 ps
     - +504.8 ps, +16.3 ps
     - +162.6 ps, +17.6 ps
   * - global routing overflow after the main iterations, final
     - 14 tracks, 0
     - 30 tracks, 0
     - 5 tracks, 0

In the derivative the DFI registers clock before the mean of all clk_core registers, as in run 030
(``make north-port-hold``, flow extraction at FF):

.. code-block:: text

   FIGURE hold dfi0 output    ports   86  worst    46.3 ps at dfi0_wrdata_p0[17]  median    69.7 ps
   FIGURE hold dfi0 input     ports   67  worst    44.3 ps at dfi0_rddata_w1[13]  median    49.8 ps
   FIGURE hold dfi1 output    ports   86  worst    45.7 ps at dfi1_wrdata_p1[8]  median    64.7 ps
   FIGURE hold dfi1 input     ports   67  worst    43.5 ps at dfi1_rddata_w1[4]  median    46.9 ps
   FIGURE port registers 300, arrival against the mean of 11956 clk_core registers (158.8 ps): min -32.4 mean -29.1 max -22.5 ps

.. image:: 031_north_routed.png
   :width: 300

The derivative's routed block (``make north-picture``); ``031_grade_3200_routed.png`` and
``031_g4266_routed.png`` are the grades'.

Own checks and views:

.. code-block:: text

   make equivalence-final own-checks                  (3200 grade)
   Verdict: EQUIVALENT; SLVT 2.05%, clk_core insertion 294.6 ps, skew 28.2 / 4.6 / 7.7 ps,
   q_read -103.6 / -100.6 ps, hold buffers 5.99%, utilization 53.20%, 16 chains shifted
   (12,957 flops), four-state 0 unknown samples on the RTL and the netlist

   make g4266-equivalence-final g4266-own-checks      (4266 grade)
   Verdict: EQUIVALENT; SLVT 3.30%, clk_core insertion 292.1 ps, skew 22.5 / 4.0 / 6.6 ps,
   q_read -101.0 / -99.5 ps, hold buffers 4.85%, utilization 53.29%, 12,960 flops,
   four-state 0 unknown samples, spares 45 groups, 1,080 cells, reach 27.14 um

   make north-equivalence-final north-own-checks      (north-edge derivative)
   Verdict: EQUIVALENT; SLVT 4.00%, clk_core insertion 281.6 ps, skew 29.6 / 4.0 / 10.9 ps,
   q_read -96.1 / -99.5 ps, hold buffers 5.81%, utilization 53.29%, 12,960 flops,
   four-state 0 unknown samples, spares 46 groups, 1,104 cells, reach 27.07 um

``make compare-views``, ``make g4266-compare-views`` and ``make north-compare-views`` wrote each
configuration's views again, one corner a session; each passes its abstract and constraint checks,
and each Liberty view lies within 0.4, 0.5 and 0.1 ps of flat timing on its 18 arcs. ``make
north-compare-pins`` passes (649 pins) and fails its damaged copy on the three damaged pins. ``make
latency``, ``make g4266-latency`` and ``make north-latency`` give the integration notes' table: 300
DFI port registers in each configuration, since the flop that sampled ``init_complete`` is gone.

Sign-off
--------

Each sign-off ran once with ``--record`` on the files of commit ``293ba49``. A first run of the
3200 grade before the crossing was listed failed on it alone (28 passed); it was run again whole.

.. code-block:: text

   signoff run signoff/dre_top.toml -j 8 --record
   SIGNOFF PASS dre_top: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +187.0 ps  u_ch0.u_refresh.elapsed[1] -> u_ch0.u_refresh.due
     setup/shift/SS  +161.8 ps  core_rst_n -> u_rst_core_at_fab.stage (maximum delay 2.25 ns)
     hold/func/FF    +18.4 ps;  hold/shift/FF +9.6 ps   scan_in[15] -> u_ch0.u_pattern.expected_words[13][18]/SI
     port_skew/func/SS/clk_core 22.5 ps (at most 62.5), u_ch0.u_pattern.dfi_wrdata[16] at 238.1, mean 260.6
     ir VDD 1.13 %, VSS 1.34 %; power 54.89 mW; coverage 98.9 / 98.8 %; mutants 28 of 30, 18 of 20

   signoff run signoff/dre_top_4266.toml -j 8 --record
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +111.5 ps  u_ch1.u_refresh.bank_open[8] -> u_ch1.u_refresh.hold_armed
     hold/func/FF    +17.3 ps;  hold/shift/FF +14.8 ps  scan_in[9] -> u_ch0.dfi_address_p0[4]/SI
     port_skew/func/SS/clk_core 15.2 ps (at most 46.9)
     ir VDD 1.28 %, VSS 1.51 %; power 65.89 mW; coverage 98.9 / 98.8 %; mutants 28 of 30, 18 of 20

   signoff run signoff/dre_top_4266_north.toml -j 8 --record
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS   +122.3 ps  u_regs.u_core.counter[225] -> u_regs.u_core.counter[255]
     hold/func/FF    +17.5 ps (func and shift)  u_regs.g_slice[11].value[30] -> core_low_at_p[38]/SI
     port_skew/func/SS/clk_core 23.4 ps (at most 46.9), u_ch0.u_pattern.dfi_wrdata[43] at 223.1, mean 246.5
     ir VDD 0.97 %, VSS 1.28 %; power 65.80 mW; coverage 98.9 / 98.8 %; mutants 28 of 30, 18 of 20

The own checks and equivalence proofs above ran first, in the same build folder; the three
sign-offs were then started with the command lines shown, not through ``make g4266-signoff`` or
``make north-signoff``. Mutant 19 of run
030, the APB reset in the CKE clear, is gone with that reset; the survivors are 2 and 17 among all
modules and 90 and 93 in control logic on every configuration. Mutant 17, the mismatch register file's write clock
inverted, is the mutation that run 030 listed as 16. Coverage fell from 99.8 and
99.2% because the twelve sign-off runs never hold the core reset long enough for the clear: the
clear of the DFI ``cke`` register in ``dre_channel`` (its line and its branch) is not reached
there. The records in ``runs/signoff.csv`` are those of these three runs.

CI and the power-up of the bench
--------------------------------

CI on a clean clone of ``5afcc02`` with an empty ``HOME`` failed in four steps: the four-state
copies of the 4266 grade's bench (``make g4266-sim-range``, ``g4266-sim-jedec``,
``g4266-sim-jedec-miss``, ``g4266-sim-event-rate``) found ``cke`` unknown in cycle 11 of every run.
The bench releases the resets 12 clk_core cycles after power-up, before the chain can fill; the
specification now asks for 50 ``pclk`` cycles. Holding the first reset longer in every bench copy
(``8e56c20``) made the 3200 grade's ``restart`` fail in the sign-off's own bench, in a second
sign-off of the 3200 grade on the files of that commit (``SIGNOFF FAIL``: bench, coverage, mutants
and gatesim on that one run):

.. code-block:: text

   FAIL  +test=restart: ch0 cycle 22140: ACT issued at cycle 22140, before its gap ends at 22186

The same copy of the bench fails the same way on release 1.10's RTL, so the cause lies outside this
release's change; it was not found. ``f6591d4`` puts the sign-off's bench back to that of
``293ba49``, on which the sign-offs above ran, and gives the four-state copies alone a 600 ns first
reset (``tests/cases/bench_power_up_600ns.patch``); all four pass. The failed sign-off's records
were not kept in ``runs/signoff.csv``. CI on a clean clone of ``f6591d4`` with an empty ``HOME``
passed: 18 passed, 0 failed, in 43.5 min.

Not run or not closed
---------------------

- No sign-off ran under the release bars (``--release``) or on a clean clone.
- The twelve sign-off runs do not reach the CKE clear; ``cke_reset_clear`` in ``make mend-tests``
  and the four-state check do.
- The 3200 grade's ``restart`` fails with a 600 ns power-up reset (above); unexplained.
- The clear's margin rests on ``pclk``: with ``pclk`` above 139 MHz at clk_core 1.25 ns a core
  reset of 48 ``pclk`` cycles could clear the state before a ``T_WRP`` hold of 255 has run out. No
  bench run drives ``pclk`` faster than 100 MHz.
- The 3200 grade's hold buffers rose from 4.47 to 5.99% of cell area with the new placement (bar
  8%); the added area was not traced to its paths.
