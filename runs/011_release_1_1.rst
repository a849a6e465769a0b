Release run of release 1.1
==========================

This run builds release 1.0 and release 1.1 from a clean checkout of commit ``28a8e26`` beside
the locked limits, with an empty build folder, and signs both off. It ran, in order:

#. ``make signoff`` (65 minutes on 8 threads, beside a CI run on 4): release 1.0 from synthesis
   through its ECO stage to GDS (349 s of stages), its whole sign-off and own checks; then release
   1.1: the patched copy, its synthesis, the ECO on the release database, the release's timing ECO
   stage and finish (220 s of stages), and its whole sign-off.
#. ``make handoff``, ``compare-views``, ``eco1-compare-views``, ``latency``, ``eco1-latency``,
   ``eco1-paths`` and ``eco1-picture`` (24 minutes).
#. ``signoff run signoff/dre_top.toml --record`` and the same for ``signoff/dre_top_eco1.toml``,
   which wrote ``runs/signoff.csv``; then ``--release`` on both.

Both layouts are the same files, byte for byte, as the development builds: release 1.0's DEF is
run 009's, and release 1.1's is run 010's. The record run of ``dre_top`` left its rows unchanged.

Sign-off
--------

.. code-block:: text

   make signoff   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                  SIGNOFF FAIL dre_top-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
                    error run: runs/signoff.csv has no row for dre_top-eco1: run once with --record, and commit it
   --record       SIGNOFF PASS dre_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                  SIGNOFF PASS dre_top-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   --release      SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                  SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration's own items:

.. code-block:: text

   PASS  frozen       5 of 5 items passed       (ports, pins, pin_order, outline, placement: 0 changes)
   PASS  goals        7 of 7 items passed
         cells_moved 0 (at most 0), cells_added 35 (at most 65), cells_removed 0 (at most 5),
         nets_rerouted 89 (at most 135), die_area_um2 21947 (at most 21947)
   PASS  equiv        6 of 6 items passed       (against the patched RTL's netlist)
   PASS  rtl          6 of 6 items passed       (against the patched RTL)
   PASS  mutants      2 of 2 items passed       29 of 30, 19 of 20
   figures: synth_cells=51149 cell_area_um2=9215.8 power_mw=54.371 setup_slack_ns=0.16892
            hold_slack_ns=0.016169

The record check of ``dre_top-eco1`` fails in the first whole run by design: the file had no row for
the new configuration until the record run wrote it. ``make signoff`` stopped there, before the
ECO's equivalence, own checks and paths; those ran next (``make eco1-equivalence eco1-own-checks
eco1-paths``), in the same checkout.

Own checks
----------

Release 1.0, in ``make signoff``, and release 1.1 on the ECO database:

.. code-block:: text

   FIGURE slvt_cell_pct 2.16                    (both)
   FIGURE clk_core_insertion_ps 305.4           (both)
   FIGURE clk_core_skew_ps 36.6                 (both)
   FIGURE offset_q_read_u_ch0_ps -102.3         (both)
   FIGURE offset_q_read_u_ch1_ps -100.9         (both)
   FIGURE hold_buffer_area_pct 4.66             (both)
   FIGURE utilization_pct 52.87                 (both: one floorplan)
   FIGURE scan_flops 12791 / 12794, scan_chains_shifted 16
   FIGURE fourstate_unknown_samples 0           (RTL and netlist of each release)
   equivalence checker: EQUIVALENT (ECO netlist against the patched RTL)

All printed PASS but one. The floorplan and scan rules, which CI holds the placed design to, were
run on the ECO's routed database and missed one rule: the cells on the nets of
``u_mismatch.u_rf.u_macro`` lie 0.8 um west of its centre (mean x 19.5 um, centre 20.3 um). The
release 1.0 routed database misses it alike; its placed design meets it (run 009 and CI), and the
ECO touches none of those nets. The check now compares the two routed databases and fails on any
miss that the ECO adds (``eco/compare_floorplan.sh``, commit ``20b1f9e``); in this
checkout it gave 61 rules met and the one shared miss, and PASS, and it fails on an ECO database
whose new pclk flop lost its scan input (``make eco1-floorplan-bad``: chain 4 broken, 3 new misses).

Hand-off views of release 1.1
-----------------------------

``make eco1-compare-views``: each Liberty view of the ECO database against flat timing of the
routed block at its corner, in ps (view, flat, difference; tolerance 5 ps). The abstract and both
resolved SDC files passed their checks.

.. code-block:: text

   dfi0_rddata_w0[5] setup              SS    -98.9   -98.9   0.0
   dfi1_rddata_valid_w1 setup           SS    -82.4   -82.4   0.0
   dfi0_cs_p0[0] clock-to-output        SS    486.6   486.2   0.3
   dfi1_address_p1[2] clock-to-output   SS    499.7   499.3   0.4
   s_axis_tdata[17] setup               SS    375.8   375.8   0.0
   apb_prdata[9] clock-to-output        SS    359.8   359.5   0.3
   (TT and FF: 12 rows more, each within 0.3 ps)

The SS rows equal those of release 1.0 (run 009) but for ``apb_prdata[9]``, 0.1 ps later.

What failed or went unchecked
-----------------------------

- The first whole sign-off of ``dre_top-eco1`` failed its record check, as above.
- The floorplan rule on the mismatch register file's logic side does not hold on either routed
  database; it is held at placement only.
- What the sign-off does not judge is listed in the README and in ``doc/release.rst``. Release 1.1
  adds the surviving hand-made mutant that reads ``hot_rate`` ahead of its synchronizer (left to the
  crossing check) and the two ECO hold buffers that the hold-buffer check counts with the logic.
