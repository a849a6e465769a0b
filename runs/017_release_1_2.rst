Release run of release 1.2
==========================

This run builds all three configurations from a clean checkout of commit ``fa49afa`` with an empty
build folder, beside the locked limits, and signs them off under the release bars. It ran, in
order, with 8 threads:

#. ``make finish eco1-finish g4266-finish``: release 1.0, the ECO of release 1.1 and the 4266
   grade to GDS (18 minutes). The three routed DEFs are byte for byte those of runs 009, 011 and
   015.
#. ``make signoff SIGNOFF_FLAGS=--release``: the sign-off command under its release bars on each
   configuration, with every own check, the equivalence checks and the ECO's worst paths. Beside
   it, ``make handoff latency eco1-latency g4266-latency eco1-paths g4266-paths g4266-classes
   picture`` (50 minutes).
#. ``make compare-views eco1-compare-views g4266-compare-views``.

The command's record run was not repeated. The rows of releases 1.0 and 1.1 in ``runs/signoff.csv``
are those of run 011, and the grade's come from the record run on the same layout (run 016); the
record check of each release run compared against them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dre_top-4266 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: antenna, rebuilt, levels, faults

Of the 99 figures of release 1.0's report and the 104 of release 1.1's, none moved from run 011
but the simulation time, so the shared sign-off entries and the constraints' period variable
changed nothing for them.

The 4266 grade fails under the release bars on exactly the items that ``signoff/pending`` lists,
since the release bars allow nothing open: five bench runs, the same runs on both gate-level
netlists, and coverage and mutants, which stop at the failing ``reset_apb``. Every other check
passed, the record check among them (18 of 18 figures as recorded in run 016), and all 100
figures equal run 016's but the simulation time. ``make signoff`` therefore ended with an error
after the grade's command, its own checks having run before it.

.. code-block:: text

   func  setup SS    73.9 ps  clk_core    u_ch1.u_sched.gap_elapsed[0] -> u_ch1.u_sched.gap_ok
   func  hold  FF    13.3 ps  clk_core    scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   shift setup SS   501.7 ps  path_delay  core_rst_n -> u_rst_core_at_p.stage
   shift hold  FF     8.9 ps  scan_clk    scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   figures: power_mw=65.261 ir_drop_pct=1.514 die_area_um2=21947 synth_cells=51231

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - 4266 grade
   * - SLVT share
     - 2.16%
     - 2.16%
     - 3.74%
   * - clk_core insertion, latest sink
     - 305.4 ps
     - 305.4 ps
     - 301.5 ps
   * - skew clk_core, clk_fab, pclk
     - 36.6, 2.1, 8.3 ps
     - 36.6, 2.1, 8.3 ps
     - 23.6, 2.8, 5.8 ps
   * - ``q_read`` offsets
     - -102.3, -100.9 ps
     - -102.3, -100.9 ps
     - -100.0, -99.9 ps
   * - hold buffers
     - 4.66%
     - 4.66%
     - 4.81%
   * - utilization at the floorplan
     - 52.87%
     - 52.87%
     - 52.85%
   * - scan shift, all 16 chains
     - pass (12,791 flops)
     - pass (12,794 flops)
     - pass (12,794 flops)
   * - four-state reset, RTL and netlist
     - pass
     - pass
     - pass
   * - floorplan and scan rules
     - not run by ``make signoff`` (CI runs them on the placed design)
     - no miss added to release 1.0's routed database (one missed alike on both)
     - pass at the floorplan and on the placed design
   * - equivalence of the final netlist with its RTL, by the equivalence checker
     - not run by ``make signoff``; the command's equiv and rtl pass
     - EQUIVALENT
     - EQUIVALENT

Hand-off
--------

``make handoff`` wrote the views of all three (database, GDS, abstract LEF, netlists, Liberty and
SPEF at SS, TT and FF, constraints of both modes). Each Liberty view agreed with flat timing of its
routed block within 0.4 ps (release 1.0 and 1.1) and 0.5 ps (4266 grade) on every compared arc.
The grade's clock arrivals, insertion and offsets are in ``doc/integration.rst``; they equal run
015's.

What was not run: the command's record run (see above), the floorplan and scan rules of release
1.0's and the equivalence checker's run on release 1.0's final netlist (``make signoff`` does not
run them for release 1.0; CI runs the first on its placed design). The bad-input tests of the own
checks were not repeated here.

.. image:: 015_g4266_routed.png
   :width: 240
