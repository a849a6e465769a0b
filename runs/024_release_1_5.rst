Release run of release 1.5
==========================

This run builds all four configurations from a clean clone with an empty build folder and signs
them off under the release bars. The clone sat beside the project (``/work/rel15``), where the
sign-off finds the locked limits, with its build folder outside it. It ran with 8 threads:

#. At commit ``8cf5c8a``: ``make finish eco1-finish g4266-finish eco2-finish`` (14 minutes), all
   four to GDS. The routed DEFs of releases 1.0, 1.1 and 1.4 are byte for byte those of release
   1.4's release run (run 022), and release 1.5's is run 023's.
#. ``make handoff compare-views eco1-compare-views g4266-compare-views eco2-compare-views`` (3
   minutes): the views of all four, and each Liberty view against flat timing of its routed block.
#. The clone was moved to the release commit ``0e5d86d``, which adds the bench and model patches
   of the change, make and CI rules and the recorded figures of run 023 to ``8cf5c8a``. No input
   of a layout stage differs between the two, and every stage was up to date.
#. ``make eco2-signoff SIGNOFF_FLAGS=--release``, ``make g4266-signoff SIGNOFF_FLAGS=--release``,
   ``make eco1-signoff SIGNOFF_FLAGS=--release``, then ``signoff run signoff/dre_top.toml
   --release`` and ``make own-checks`` for release 1.0: the parts of ``make signoff
   SIGNOFF_FLAGS=--release``, one at a time. A clean-clone CI run of the same commit ran beside
   them.

The record run of release 1.5 is run 023's, on the same routed layout, and wrote the figures that
the release commit holds. The record runs of releases 1.0, 1.1 and 1.4 were not repeated; the
release bars compared every recorded figure of the four configurations.

.. code-block:: text

   SHA-256 of the routed DEFs
   b3ecbcd279afea826e09dcf387d79427b3beb102994cb8c9f48bde52df8090a5  release 1.0 (build/flow)
   2cb133c824c21217e0f4ece4fd9e84e8c4da30a0fae73d49c92c9bb38de13de6  release 1.1 (build/eco1/flow)
   db8fceadc3bc05d322944ca7ec5ac3728448e1b00ba0deda0215b0e80c84ce4f  release 1.4 (build/g4266/flow)
   7b452ad19ec0f48f61f5dcaa8167836678da1afd64364541836b231e7dd09cc4  release 1.5 (build/eco2/flow)

Sign-off
--------

Each configuration ran alone, release 1.5 first. Release 1.5's run shared the machine with the
CI run for its first 22 minutes.

.. code-block:: text

   make eco2-signoff SIGNOFF_FLAGS=--release (30 minutes):
   Verdict: EQUIVALENT (the project's proof, final netlist against the changed RTL)
   SIGNOFF PASS dre_top-4266-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
            synth_cells=51272 die_area_um2=21947 core_area_um2=21298 cell_area_um2=9300
            wire_length_um=3.3255e+05 power_mw=65.253 period_ns=0.9375 setup_slack_ns=0.072738
            hold_slack_ns=0.013084 ...

   make g4266-signoff SIGNOFF_FLAGS=--release (25 minutes):
   Verdict: EQUIVALENT (final netlist against the grade's RTL)
   SIGNOFF PASS dre_top-4266: 30 passed; not applicable: antenna, rebuilt, levels, faults

   make eco1-signoff SIGNOFF_FLAGS=--release (23 minutes):
   SIGNOFF PASS dre_top-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (final netlist against release 1.1's RTL)

   signoff run signoff/dre_top.toml --release (13 minutes), then make own-checks (4 minutes):
   SIGNOFF PASS dre_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending, so the release bars held every check: the lock, bench, gate-level runs,
coverage, mutants and record among them. The record check compared 18 figures of each
configuration with ``runs/signoff.csv`` and all held. Release 1.5's ``frozen`` check held ports,
pins, pin order, outline, base layers and M8, V8 and M9 to release 1.4's routed DEF (0 changes
each), and its goals held (0 cells added, removed, moved or resized; 35 nets rerouted, at most 51).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - Release 1.4
     - Release 1.5
   * - mutants, all and control (survivor)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
     - 29 of 30, 20 of 20 (16)
   * - bench items
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Liberty views against flat timing (18 arcs each)
     - within 0.4 ps
     - within 0.4 ps
     - within 0.5 ps
     - within 0.5 ps

With the locked bench now carrying the Start-window checks, mutant 94 is caught on every
configuration (by ``test=registers``). The worst path of each mode is run 022's for releases 1.0,
1.1 and 1.4, and release 1.5's are run 023's (``runs/023_eco2_stop_on_mismatch.rst``, Timing
before and after).

CI
--

A clone of ``0e5d86d`` with an empty build folder and an empty ``HOME`` ran ``.ci/run``: 17
passed, 0 failed, in 22 minutes beside release 1.5's sign-off. Its lanes now add release 1.5's
lock, design and bench (``make eco2-function``, 67 s) and the grade to GDS with the change and its
spare checks (``scripts/ci_flow.sh eco2``, 8 minutes).

What was not run
----------------

- The record runs of releases 1.0, 1.1 and 1.4, and a plain ``make signoff`` before the release
  bars; the release bars ran every check of the plain run and compared every recorded figure.

