Release run of release 1.3
==========================

This run builds all three configurations from a clean checkout of commit ``1168871`` with an
empty build folder, beside the locked limits, and signs them off. It ran, in order, with 8
threads:

#. ``make finish eco1-finish g4266-finish``: release 1.0, the ECO of release 1.1 and the 4266
   grade to GDS (23 minutes, beside the CI). The three routed DEFs are those of runs 009, 011 and
   015 byte for byte.
#. ``make signoff``: the whole sign-off of release 1.0 and 1.1 with their own checks. Beside it,
   ``make handoff latency eco1-latency g4266-latency eco1-paths g4266-paths g4266-classes
   picture`` (44 minutes) and ``make compare-views eco1-compare-views g4266-compare-views``.
   To save a whole run, ``make signoff`` was stopped once release 1.1's sign-off had given its
   verdict, and the rest of release 1.1's target (``make eco1-equivalence eco1-own-checks
   eco1-paths``) ran on its own. The grade's part ran as ``make g4266-signoff
   SIGNOFF_FLAGS=--record``, which is the same target with the record flag, so that its record
   run is also its ``make signoff`` run.
#. ``signoff run`` with ``--release`` on the grade, release 1.1 and release 1.0, in that order.

The record runs of releases 1.0 and 1.1 were not repeated, to keep the release run within the
session. Their ``make signoff`` runs compared all 18 recorded figures of each with
``runs/signoff.csv`` and passed, and every figure equals the recorded value to the digits recorded, so a
record run would have written the same rows. Their rows are run 011's.

Sign-off
--------

.. code-block:: text

   make signoff, and the grade's make g4266-signoff SIGNOFF_FLAGS=--record:
   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   --release:
   SIGNOFF PASS dre_top-4266: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures (4266): bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
                   synth_cells=51231 die_area_um2=21947 power_mw=65.25 period_ns=0.9375
                   setup_slack_ns=0.07386 hold_slack_ns=0.008943

Nothing is pending, so the release bars held every check, the lock, bench, gate-level runs,
coverage, mutants and record among them. Of the recorded figures, releases 1.0 and 1.1 moved
none. The grade's record run rewrote two, both moved by its bench (run 019): ``bench_cycles`` from
25,073 to 25,499 and ``power_mw`` from 65.261 to 65.250.

The worst path of each mode, from the sign-off command (releases 1.0 and 1.1 alike unless two
figures are given):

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
     - +73.9 ps
     - clk_core
     - ``u_ch1.u_sched.gap_elapsed[0]``
     - ``u_ch1.u_sched.gap_ok``
   * - 4266
     - func, hold FF
     - +13.3 ps
     - clk_core
     - ``scan_in[13]``
     - ``u_ch0.u_pattern.expected_words[23][42]/SI``
   * - 4266
     - shift, setup SS
     - +501.7 ps
     - path_delay
     - ``core_rst_n``
     - ``u_rst_core_at_p.stage``
   * - 4266
     - shift, hold FF
     - +8.9 ps
     - scan_clk
     - ``scan_in[13]``
     - ``u_ch0.u_pattern.expected_words[23][42]/SI``

Bench, gate-level runs, coverage and mutants
--------------------------------------------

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
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The corrected register file models move no figure of releases 1.0 and 1.1: their runs keep the
cycle counts of run 011, since at 1.25 ns two edges a cycle apart never round to the same
nanosecond.

Own checks and hand-off
-----------------------

Every own check passed on all three with the figures of run 017: SLVT 2.16%, 2.16% and 3.74%;
clk_core insertion 305.4, 305.4 and 301.5 ps; ``q_read`` offsets -102.3 and -100.9 ps (releases
1.0 and 1.1) and -100.0 and -99.9 ps (grade); hold buffers 4.66%, 4.66% and 4.81%; utilization at
the floorplan 52.87%, 52.87% and 52.85%; scan shift through all 16 chains; the four-state reset
on the RTL and the netlist. The equivalence checker gave EQUIVALENT for release 1.1's and the
grade's final netlists. ``make handoff`` wrote the views of all three, and each Liberty view agreed
with flat timing of its routed block within 0.4 ps (releases 1.0 and 1.1) and 0.5 ps (grade) on
every compared arc, 54 in all. The grade's worst path of each clk_core class equals run 012's placed and run
015's routed (``doc/grade_4266.rst``), and the layout pictures equal those committed (``runs/009_routed.png``, ``runs/010_routed.png``,
``runs/015_g4266_routed.png``).

What was not run: the floorplan and scan rules of release 1.0's routed database and the
equivalence checker on release 1.0's final netlist (``make signoff`` does not run them for release
1.0; CI runs the first on its placed design), and the bad-input tests of the own checks (CI runs
those of the floorplan check).

.. image:: 015_g4266_routed.png
   :width: 240
