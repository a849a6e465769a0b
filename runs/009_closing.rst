Closing run and release 1.0
===========================

This run builds ``dre_top`` from a clean checkout of commit ``a2cba0c`` with an empty build folder,
and signs it off. It ran, in order:

#. ``make signoff``: the flow from synthesis through the ECO stage to GDS (348 s of stages on 8
   threads), the whole sign-off, and every own check. 37 minutes in all.
#. ``make handoff compare-views latency picture``: the hand-off views, their comparison with flat
   timing, the clock arrivals and the picture. 10 minutes, beside the own checks.
#. ``signoff run signoff/dre_top.toml --record``, which wrote ``runs/signoff.csv``, and then
   ``signoff run signoff/dre_top.toml --release``. The checkout was moved beside the locked limits
   for these two runs, so that the command compares the lock as well; the first sign-off, away from
   them, gave the lock check as not applicable.

The layout is the same as in run 008: all 99 figures of the sign-off's report are equal but the
simulation time, and the picture is the same file.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_dfi_mbytes_per_s=12800 bench_ca_cmds_per_kcycle=2000 synth_cells=51132
            die_area_um2=21947 cell_area_um2=9211.3 power_mw=54.368 period_ns=1.25
            setup_slack_ns=0.16892 hold_slack_ns=0.015744
   SIGNOFF PASS dre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record run and the release run, beside the locked limits:

.. code-block:: text

   --record   SIGNOFF PASS dre_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release  PASS  lock         2 of 2 items passed
              PASS  goals        3 of 3 items passed
              PASS  record       18 of 18 items passed
              SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The own checks:

.. code-block:: text

   FIGURE slvt_cell_pct 2.16
   FIGURE clk_core_insertion_ps 305.4
   FIGURE clk_core_skew_ps 36.6
   FIGURE offset_q_read_u_ch0_ps -102.3
   FIGURE offset_q_read_u_ch1_ps -100.9
   FIGURE hold_buffer_area_pct 4.66
   FIGURE utilization_pct 52.87
   FIGURE scan_chains_shifted 16
   FIGURE fourstate_unknown_samples 0

Every one printed PASS. The ECO stage found nothing to repair (worst setup +168.9 ps and hold
+16.4 ps in func, +509.3 ps and +16.3 ps in shift).

Hand-off views
--------------

The abstract check found each pin on the edge and layer of the floorplan and the keep-out blocked on
M1 to M4. Both SDC files read no other file and hold ``scan_en`` (0 in func, 1 in shift). Each
Liberty view against flat timing of the routed block at its corner:

.. code-block:: text

   arc                                  corner  view (ps)  flat (ps)  diff (ps)
   dfi0_rddata_w0[5] setup              SS          -98.9      -98.9        0.0
   dfi1_rddata_valid_w1 setup           SS          -82.4      -82.4        0.0
   dfi0_cs_p0[0] clock-to-output        SS          486.6      486.2        0.3
   dfi1_address_p1[2] clock-to-output   SS          499.7      499.3        0.4
   s_axis_tdata[17] setup               SS          375.8      375.8        0.0
   apb_prdata[9] clock-to-output        SS          359.7      359.4        0.3
   dfi0_rddata_w0[5] setup              TT          -86.2      -86.2        0.0
   dfi1_rddata_valid_w1 setup           TT          -76.5      -76.5        0.0
   dfi0_cs_p0[0] clock-to-output        TT          342.2      341.9        0.3
   dfi1_address_p1[2] clock-to-output   TT          344.7      344.6        0.1
   s_axis_tdata[17] setup               TT          248.7      248.7        0.0
   apb_prdata[9] clock-to-output        TT          255.4      255.1        0.3
   dfi0_rddata_w0[5] setup              FF          -75.0      -75.0        0.0
   dfi1_rddata_valid_w1 setup           FF          -70.8      -70.8        0.0
   dfi0_cs_p0[0] clock-to-output        FF          261.8      261.6        0.2
   dfi1_address_p1[2] clock-to-output   FF          259.8      259.7        0.1
   s_axis_tdata[17] setup               FF          180.4      180.4        0.0
   apb_prdata[9] clock-to-output        FF          196.3      196.2        0.1

The view side is the Liberty arc in a one-instance wrapper with propagated clocks and the SDC's
derates; the flat side is the routed block with that corner's SPEF. A setup figure is the data
arrival at the register less the clock arrival plus the library setup; a negative one means the
data may arrive after the clock edge at the port. The clock arrivals at the port registers are in
the integration notes.

Model checks and CI
-------------------

``make model`` passed on the same commit, outside this run: exchange (1.1 M states, 28 s), pipeline
(11.3 M states, 113 s), reset link (75.1 M states, 210 s) and reset link with the far reset stuck
(14.3 M states, 39 s). The CI (``.ci/run``) passed on a clean clone of the same commit with an empty
HOME in 12 minutes.
