Release run of release 1.4
==========================

This run builds all three configurations from a clean checkout of commit ``1e43be3`` with an
empty build folder and signs them off under the release bars. It ran, in order, with 8 threads:

#. ``make finish eco1-finish g4266-finish``: release 1.0, the ECO of release 1.1 and the 4266
   grade with spares to GDS (12 minutes). The three routed DEFs are byte for byte those of run
   021's build, and those of releases 1.0 and 1.1 also those of a build of release 1.3's commit
   ``1168871`` (run 021).
#. ``make handoff eco1-handoff g4266-handoff compare-views eco1-compare-views
   g4266-compare-views`` (3 minutes): the views of all three, and each Liberty view against flat
   timing of its routed block, within 0.4 ps (releases 1.0 and 1.1) and 0.5 ps (grade) on all 54
   compared arcs.
#. ``make g4266-signoff SIGNOFF_FLAGS=--release``, ``make eco1-signoff SIGNOFF_FLAGS=--release``,
   then ``signoff run signoff/dre_top.toml --release`` and ``make own-checks`` for release 1.0:
   the parts of ``make signoff SIGNOFF_FLAGS=--release``, with the grade first, one at a time.

The clone of step 1 lay outside the project's folder, where the sign-off finds no locked limits.
The grade's first release sign-off from it passed every check but gave the lock check as N/A
(there was nothing to compare), so it was stopped and the sign-offs ran again from a second clone
of the same commit beside the project, on the same build folder, in which every stage was up to
date.

The record runs were not repeated here. The grade's record run is run 021's, on the same routed
layout, and every recorded figure of the three configurations is compared by the release bars'
record check.

Sign-off
--------

.. code-block:: text

   make g4266-signoff SIGNOFF_FLAGS=--release (26 minutes):
   EQUIVALENT (final netlist against the grade's RTL)
   SIGNOFF PASS dre_top-4266: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
            synth_cells=51231 die_area_um2=21947 core_area_um2=21298 cell_area_um2=9300
            wire_length_um=3.323e+05 power_mw=65.251 period_ns=0.9375 setup_slack_ns=0.072738
            hold_slack_ns=0.013051 ...

   make eco1-signoff SIGNOFF_FLAGS=--release (25 minutes):
   SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   EQUIVALENT (final netlist against release 1.1's RTL)

   signoff run signoff/dre_top.toml --release (18 minutes), then make own-checks:
   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending, so the release bars held every check, the lock, bench, gate-level runs,
coverage, mutants and record among them; the record check compared 18 figures of each
configuration with ``runs/signoff.csv`` and all held. The grade's ``frozen`` check held its ports,
pins, pin order and outline to release 1.1's.

The worst path of each mode (releases 1.0 and 1.1 alike unless two figures are given), the same
paths and slacks as run 020 for releases 1.0 and 1.1 and as run 021 for the grade:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mode, check
     - Slack
     - Group
     - Startpoint
     - Endpoint
   * - 1.0, 1.1
     - func, setup SS
     - +168.9 ps
     - clk_core
     - ``u_unpack.g_channel[0].last_record[25]``
     - ``u_unpack.g_channel[0].last_record[39]``
   * - 1.0, 1.1
     - func, hold FF
     - +16.4 ps
     - pclk
     - ``u_regs.pattern_channel``
     - ``u_regs.pattern_lo[0]/SI``
   * - 1.0, 1.1
     - shift, setup SS
     - +508.1 ps, +508.0 ps
     - path_delay
     - ``core_rst_n``
     - ``u_rst_core_at_p.stage``
   * - 1.0, 1.1
     - shift, hold FF
     - +15.7 ps, +16.2 ps
     - scan_clk
     - ``scan_in[7]``
     - ``u_ch0.dfi_address_p0[4]/SI``
   * - 4266
     - func, setup SS
     - +72.7 ps
     - clk_core
     - ``u_ch1.u_sched.gap_elapsed[0]``
     - ``u_ch1.u_sched.gap_ok``
   * - 4266
     - func, hold FF
     - +17.3 ps
     - clk_core
     - ``scan_in[13]``
     - ``u_ch0.u_pattern.expected_words[23][42]/SI``
   * - 4266
     - shift, setup SS
     - +503.7 ps
     - path_delay
     - ``core_rst_n``
     - ``u_rst_core_at_p.stage``
   * - 4266
     - shift, hold FF
     - +13.1 ps
     - scan_clk
     - ``scan_in[13]``
     - ``u_ch0.u_pattern.expected_words[23][42]/SI``

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - 4266 grade
   * - bench runs
     - 12 of 12, 22,191 cycles in ``workload``, 12,800 MB/s
     - 12 of 12, 22,191 cycles, 12,800 MB/s
     - 12 of 12, 25,499 cycles, 17,066 MB/s
   * - gate-level runs, synthesized and final netlist
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - lines, branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%
     - 99.8%, 98.9%
   * - mutants, all and control (survivors 16 and 94)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - placed cells, utilization of the routed core
     - 61,798, 55.70%
     - 61,833, 55.72%
     - 62,912, 56.12%
   * - power, static IR drop (worse rail)
     - 54.37 mW, 1.34%
     - 54.37 mW, 1.34%
     - 65.25 mW, 1.51%
   * - router markers, deck markers
     - 0, 0
     - 0, 0
     - 0, 0

Own checks and hand-off
-----------------------

Every own check passed on all three: SLVT 2.16%, 2.16% and 3.75% (spares left out); clk_core
insertion 305.4, 305.4 and 299.3 ps; skew clk_core 36.6, 36.6 and 23.8 ps (clk_fab 2.1, 2.1 and
2.9, pclk 8.3, 8.3 and 6.4); ``q_read`` offsets -102.3 and -100.9 ps (releases 1.0 and 1.1) and
-99.9 and -99.9 ps (grade); hold buffers 4.66%, 4.66% and 4.81% (spares left out); utilization at
the floorplan 52.87%, 52.87% and 52.85%; scan shift through all 16 chains (12,794 flops; the
grade's 90 spare flops off every chain); the four-state reset on the RTL and the netlist; the
grade's floorplan rules; and the grade's spare check: 45 groups, 1,080 cells, 119.41 um2, 1.72%
of the cells, worst reach 27.94 um (clk_core flops 27.80, clk_fab 19.11, pclk 14.20 um). The
equivalence checker gave EQUIVALENT for release 1.1's and the grade's final netlists; the grade's
stage was up to date in the second clone, and its verdict is the first clone's, on the same files.

What was not run: the floorplan and scan rules of release 1.0's routed database and the
equivalence checker on release 1.0's final netlist (``make signoff`` does not run them for release
1.0; CI runs the first on its placed design), ``make start-window`` and ``make start-reopen`` (run
021 ran them on the same files), and the bad-input tests of the own checks (CI runs those of the
floorplan check and the spare check, the latter on the placed database).

.. image:: 021_g4266_spares_routed.png
   :width: 240
