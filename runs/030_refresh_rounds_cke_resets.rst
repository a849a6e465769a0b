Release 1.10: the precharge hold after four rounds, and CKE at all three resets
===============================================================================

Two faults of earlier causes were left after release 1.8's mends. Both need RTL, so this run mends
both in the source of every configuration, lays out the 3200 grade, the 4266 grade and the
north-edge derivative again from synthesis, and signs each off once with ``--record``, one at a
time, in the project's build folder.

The precharge hold after four rounds
------------------------------------

With per-bank refresh at the quarter rate (interval 97 cycles, ``T_RFCPB`` 112 at LPDDR4X-3200), a
PREA that waits for a closed bank holds its rank's next REFpb. Release 1.7's hold ended when 4
rounds were pending and applied again at 3. Once 3 rounds were pending, each new round made 4 within
one interval, ended the hold, and gave the rank a REFpb in the next cycle, so the rank always had a
bank inside tRFCpb and the PREA at the head never issued. The trace of 40 PREAs to rank 0, then ACT,
RD and PRE to bank 2, replayed 16 of its 43 records and then nothing.

The hold is now disarmed when the count reaches 4 and armed again only when it is 0
(``mend/refresh_rounds_rtl.patch``, one flop a channel). Refresh then drains every pending round,
and the next hold lasts until the drained rounds' banks are past tRFCpb: in that time at most 2
more rounds fall due at the quarter rate, so the count stays below 4.

.. code-block:: text

   prea_refresh_rounds, 3200 grade (bound 6,700 cycles, derived in the test from the limits)
   without mend/refresh_rounds_rtl.patch: trace not replayed 6700 cycles after Start (bound 6700):
                                          26 of 43 records left, the PREAs starved once the hold on
                                          refresh had ended
   with it:                               trace replayed in 3062 cycles of 6700, with 32 REFpb to
                                          rank 0 on ch0 meanwhile

CKE at all three resets
-----------------------

Release 1.8 kept the CKE state through a core reset but cleared it whenever the core, fabric and
APB resets were all low, so a reset of all three among bursts took ``cke`` to 0 three cycles after
the resets, inside tRDPDEN or tWRPDEN. The state needs a clear at power-up, where its flops start
unknown, and the four-state check holds every control output known after the resets. A clear that
waits for the holds cannot be decided from the holds themselves there, since they are unknown too.

Two ways were tried. A shift chain of 264 flops that clears the state after all three resets have
been low for 264 cycles, longer than the longest hold (``T_WRP`` of 255), needs no reset of its own
and passed the four-state check. It took the netlist to 13,192 flops and the floorplan to 53.70%,
outside the check's window of 52.5 to 53.5% on the fixed outline, so it was dropped at synthesis.
The mend that stays clears the state only while all three resets are low and the channel's
``dfiC_init_complete`` is low, as at power-up (``mend/cke_reset_all_rtl.patch``). Wired straight
from the port, init_complete made the CKE flops of both channels, inside the schedulers, DFI port
registers (364 in place of 300), so each channel now samples it first in one flop without a reset.

.. code-block:: text

   cke_reset_all, 3200 grade (RDLAT 8, WRLAT 6, T_WRP 6; the three resets low for 40 cycles)
   without mend/cke_reset_all_rtl.patch:  ch0 cycle 1363: cke of rank 0 fell 1 cycles after a READ's
                                          CAS-2, before tRDPDEN (16)
   with it:                               RD: cke fell 17 cycles after the last CAS-2 (16 needed);
                                          WR: 12 (12 needed); 300-cycle reset: 17 (16 needed)

The interface specification now gives the hold's count and cycles (Refresh), the clear at
power-up (Channel enable and CKE, Clocks and resets) and two corrected sentences: the cycle in which
``cke`` falls in a core reset, and a Start during a start sequence that completes after a Stop.

Layouts
-------

``make finish``, ``make g4266-finish`` and ``make north-finish`` ran every stage from synthesis,
with the default 8 threads. The settings are release 1.9's, and no configuration needed a repair
at the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 3200 grade
     - 4266 grade
     - north-edge derivative
   * - synthesized cells (run 029)
     - 51,449 (51,220)
     - 51,991 (51,442)
     - 51,991 (51,442)
   * - utilization at the floorplan (run 029)
     - 53.11% (53.01%)
     - 53.30% (53.11%)
     - 53.30% (53.11%)
   * - ECO stage before repair, func setup SS, hold FF
     - +194.6 ps, +17.7 ps
     - +40.4 ps, +15.0 ps
     - +44.6 ps, +10.5 ps
   * - ECO stage before repair, shift setup SS, hold FF
     - +445.5 ps, +7.5 ps
     - +225.4 ps, +9.9 ps
     - +451.6 ps, +10.5 ps
   * - ECO stage, repair
     - nothing to repair
     - nothing to repair
     - nothing to repair

In the derivative the DFI registers now clock before the mean of all clk_core registers, where run
029 had them around it (``make north-port-hold``, flow extraction at FF):

.. code-block:: text

   FIGURE hold dfi0 output    ports   86  worst    33.0 ps at dfi0_wrdata_p0[1]  median    39.1 ps
   FIGURE hold dfi0 input     ports   67  worst    36.9 ps at dfi0_rddata_w1[10]  median    39.1 ps
   FIGURE hold dfi1 output    ports   86  worst    33.4 ps at dfi1_wrdata_en_p0  median    53.0 ps
   FIGURE hold dfi1 input     ports   67  worst    32.0 ps at dfi1_rddata_valid_w1  median    37.0 ps
   FIGURE port registers 302, arrival against the mean of 11956 clk_core registers (154.1 ps): min -29.9 mean -28.0 max -25.3 ps

The tap allowance of run 029 stays. With the new netlist's placement the DFI registers' mean at
SS fell from 247.4 to 211.0 ps and the latest clk_core sink from 294.5 to 267.4 ps; the tree's
rounds were not examined further. The sign-off's clocks check leaves 21.8 ps of its 46.9 ps bar.

.. image:: 030_north_routed.png
   :width: 300

The derivative's routed block (``make north-picture``); ``030_grade_3200_routed.png`` and
``030_g4266_routed.png`` are the grades'.

Own checks and views:

.. code-block:: text

   make equivalence-final own-checks                  (3200 grade)
   Verdict: EQUIVALENT; SLVT 2.15%, clk_core insertion 300.0 ps, skew 29.6 / 5.9 / 8.2 ps,
   q_read -101.4 / -100.7 ps, hold buffers 4.47%, utilization 53.11%, 16 chains shifted
   (12,909 flops), four-state 0 unknown samples on the RTL and the netlist

   make g4266-equivalence-final g4266-own-checks      (4266 grade)
   Verdict: EQUIVALENT; SLVT 3.13%, clk_core insertion 298.0 ps, skew 15.8 / 5.2 / 6.2 ps,
   q_read -103.0 / -102.1 ps, hold buffers 6.43%, utilization 53.30%, 12,912 flops,
   four-state 0 unknown samples, spares 45 groups, 1,080 cells, reach 27.18 um

   make north-equivalence-final north-own-checks      (north-edge derivative)
   Verdict: EQUIVALENT; SLVT 3.70%, clk_core insertion 267.4 ps, skew 34.3 / 3.8 / 7.3 ps,
   q_read -101.7 / -100.8 ps, hold buffers 4.55%, utilization 53.30%, 12,912 flops,
   four-state 0 unknown samples, spares 46 groups, 1,104 cells, reach 23.87 um

``make compare-views``, ``make g4266-compare-views`` and ``make north-compare-views`` wrote each
configuration's views again, one corner a session; each passes its abstract and constraint checks,
and each Liberty view lies within 0.4, 0.1 and 0.4 ps of flat timing on its 18 arcs. ``make
north-compare-pins`` passes (649 pins) and fails its damaged copy on the three damaged pins.

Sign-off
--------

Each sign-off ran once with ``--record`` on the files of commit ``c26fa2f``:

.. code-block:: text

   signoff run signoff/dre_top.toml -j 8 --record
   SIGNOFF PASS dre_top: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +194.7 ps  u_ch0.u_sched.gap_elapsed[2] -> u_ch0.u_sched.gap_ok
     hold/func/FF    +17.7 ps;  hold/shift/FF +7.8 ps   s_axis_tdata[32] -> u_ingest.u_rf_lo.u_macro/wdata_in[32]
     port_skew/func/SS/clk_core 24.5 ps (at most 62.5), u_ch0.init_sampled at 237.2, mean 261.7
     ir VDD 1.13 %, VSS 1.34 %; power 54.63 mW; coverage 99.8 / 99.2 %; mutants 27 of 30, 18 of 20

   make g4266-signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +41.2 ps   u_regs.u_core.counter[130] -> u_regs.u_core.counter[159]
     hold/func/FF    +15.0 ps;  hold/shift/FF +10.3 ps  s_axis_tdata[28] -> u_ingest.u_rf_lo.u_macro/wdata_in[28]
     port_skew/func/SS/clk_core 4.9 ps (at most 46.9)
     ir VDD 1.28 %, VSS 1.52 %; power 65.68 mW; coverage 99.8 / 99.2 %; mutants 27 of 30, 18 of 20

   make north-signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS   +63.7 ps   u_ch1.u_refresh.elapsed[0] -> u_ch1.u_refresh.due
     hold/func/FF    +10.4 ps;  hold/shift/FF +10.4 ps  u_ch1.u_pattern.dfi_wrdata[21] -> u_ch1.u_pattern.write_words[0][11]/SI
     port_skew/func/SS/clk_core 25.1 ps (at most 46.9), u_ch0.dfi_cke_p0[0] at 207.6, mean 232.7
     ir VDD 0.97 %, VSS 1.28 %; power 65.71 mW; coverage 99.8 / 99.2 %; mutants 27 of 30, 18 of 20

Besides run 029's survivors 2, 16, 90 and 93, mutant 19 survives on every configuration: the APB
reset stuck high in the CKE clear. The bench starts every flop at zero, so a clear that never comes
changes nothing there. The four-state check fails on it, with ``cke`` unknown in all 400 samples
after the resets (``make mend-fourstate-bad``, ``tests/cases/rtl_cke_clear_apb_stuck.patch``). The
records in ``runs/signoff.csv`` are those of these three runs.

Not run or not closed
---------------------

- No sign-off ran under the release bars (``--release``) or on a clean clone.
- ``make mend-tests`` ran in full on the files of commit ``0674710`` and again, on the final RTL, in
  CI on a clean clone of ``2ac183d`` with an empty ``HOME`` (18 passed, 0 failed, 39.0 min): 20
  verdicts pass.
- No bench run drives the CKE clear among bursts (all three resets with ``init_complete`` low); a
  PHY that drops ``init_complete`` within tRDPDEN or tWRPDEN of a burst while all three resets are
  low gets ``cke`` at 0 at once. The four-state check covers the clear at power-up only.
- ``prea_refresh_rounds`` judges the hold from outside: the trace's completion within its bound, the
  REFpb counts at each command and ``refresh_overrun``. It does not see the count of pending rounds
  or require the drain before the hold is armed again.
- The 300-cycle leg of ``cke_reset_all`` passes trivially on its last check, since ``cke`` has
  fallen through its holds about 20 cycles into the reset.
