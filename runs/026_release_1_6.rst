Release run of release 1.6
==========================

This run builds all five configurations from a clean clone of the release commit ``e9edb51`` with
an empty build folder and signs them off under the release bars. The clone sat beside the project
(``/work/rel16``), where the sign-off finds the locked limits, with its build folder outside it.
It ran with 8 threads, one step at a time:

#. ``signoff lock``: LOCK PASS (0 of 48 locked files missing or changed).
#. ``make signoff SIGNOFF_FLAGS=--release`` (100 minutes): each configuration from synthesis to
   GDS, then its project equivalence proof, own checks and whole sign-off under the release bars,
   in the order release 1.0, 1.1, 1.4, 1.5, 1.6.
#. ``make handoff`` (2 minutes): the views of all five.
#. ``make compare-views eco1-compare-views g4266-compare-views eco2-compare-views
   north-compare-views north-compare-pins`` (3 minutes).
#. ``signoff run signoff/NAME.toml --record`` for each of the five, each with its own output
   folder: see Record runs below.

A clean-clone CI run of ``7686e99`` (the release commit and documents) with an empty ``HOME`` ran
beside the first half of step 2.

.. code-block:: text

   SHA-256 of the routed DEFs
   b3ecbcd279afea826e09dcf387d79427b3beb102994cb8c9f48bde52df8090a5  release 1.0 (build/flow)
   2cb133c824c21217e0f4ece4fd9e84e8c4da30a0fae73d49c92c9bb38de13de6  release 1.1 (build/eco1/flow)
   db8fceadc3bc05d322944ca7ec5ac3728448e1b00ba0deda0215b0e80c84ce4f  release 1.4 (build/g4266/flow)
   7b452ad19ec0f48f61f5dcaa8167836678da1afd64364541836b231e7dd09cc4  release 1.5 (build/eco2/flow)
   80f564dff8ca7c7454dc1c9f55ebd6989b77a7f0995663075df493f66f1798bc  release 1.6 (build/north/flow)

The DEFs of releases 1.0, 1.1, 1.4 and 1.5 are byte for byte those of release run 024, and
release 1.6's is run 025's. The GDS files carry their write time and are not compared by hash.

Sign-off
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks of release 1.0: PASS
   Verdict: EQUIVALENT (final netlist against release 1.1's RTL)
   SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (final netlist against the grade's RTL)
   SIGNOFF PASS dre_top-4266: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (release 1.5's netlist against the changed RTL, taken flops by name)
   SIGNOFF PASS dre_top-4266-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (release 1.6's netlist against release 1.5's RTL)
   own checks of release 1.6: SLVT 3.26%, clk_core insertion 281.7 ps, skew 26.5 ps,
       q_read -100.1 / -100.2 ps, hold buffers 4.81%, utilization 52.87%, 16 chains shifted,
       four-state 0 unknown samples, spares reach 24.98 um, floorplan check PASS (floorplan, placed)
   SIGNOFF PASS dre_top-4266-north: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
            synth_cells=51272 die_area_um2=21947 core_area_um2=21298 cell_area_um2=9368
            wire_length_um=3.3123e+05 power_mw=65.73 period_ns=0.9375 setup_slack_ns=0.10291
            hold_slack_ns=0.015913 timed_endpoints=52814 exceptions=28 excepted_endpoints=1648
            max_delays_ns=1.9375

No own check of any configuration printed a miss or failed. Nothing is pending, so the release
bars held every check: the lock, bench, gate-level runs, coverage, mutants and record among them.
The record check compared 18 figures of each configuration with the committed
``runs/signoff.csv`` and all held; release 1.6's were written by run 025.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - func setup SS, worst hold (sign-off)
     - +168.9, +15.7 ps
     - +168.9, +16.2 ps
     - +72.7, +13.1 ps
     - +72.7, +13.1 ps
     - +102.9, +15.9 ps
   * - mutants, all and control (survivor)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
   * - bench items; gate-level runs
     - 18 of 18; 24 of 24
     - 18 of 18; 24 of 24
     - 18 of 18; 24 of 24
     - 18 of 18; 24 of 24
     - 18 of 18; 24 of 24
   * - Liberty views against flat timing (18 arcs each)
     - within 0.4 ps
     - within 0.4 ps
     - within 0.5 ps
     - within 0.5 ps
     - within 0.4 ps

``make north-compare-pins``: 649 pins of release 1.6's abstract agree with release 1.5's in name,
direction and use; the damaged copy fails with three misses (``clk_core`` turned to an output,
``tmon_hot`` renamed).

Record runs
-----------

After the release bars, each configuration ran once more with ``--record`` on the same layouts
(about 12 minutes each; release 1.0's 5):

.. code-block:: text

   SIGNOFF PASS dre_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dre_top-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dre_top-4266-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They rewrote ``runs/signoff.csv`` with the same 80 figures that the release commit holds: ``git
diff`` in the clone shows no change, so the committed file stands.

CI
--

A clone of ``7686e99`` with an empty build folder and an empty ``HOME`` ran ``.ci/run`` with 4
threads beside the release run: 18 passed, 0 failed, in 25 minutes. The flow lane now runs the
north-edge derivative through placement after release 1.0's flow, with its floorplan check, the
check's three damaged copies and its early sign-off (``scripts/ci_flow.sh north``, 191 s); nothing
moved to the diagnostic lane.

What was not run
----------------

- A plain ``make signoff`` without flags: the release bars ran every check of the plain run.
