4266 grade with spare cells
===========================

The 4266 grade laid out again with 45 groups of spare cells (``doc/spares.rst``), on commit
``7563484``'s flow and settings, and signed off with the record flag. The RTL, constraints,
ports, pin shapes, pin order and outline are release 1.3's. It ran with 8 threads on an empty
build folder:

#. ``make g4266-finish eco1-finish finish`` (4 minutes for the grade). The grade's stage
   ``spares`` took 2 s and reported 45 groups, 1,080 spare cells, 119.41 um2.
#. ``make g4266-signoff SIGNOFF_FLAGS=--record``: the equivalence checker on the final netlist, the
   own checks, the spare check and the whole sign-off (25 minutes). Its files were those of commit
   ``4605b25``, which committed the recorded figures; the commits between them change no input of
   the flow or the sign-off.
#. ``make g4266-classes``, ``make g4266-latency``, ``make g4266-crowding`` and
   ``make g4266-picture-spares``.
#. From a clone of release 1.3's commit ``1168871`` with a build folder of its own: ``make
   eco1-finish finish g4266-finish g4266-classes``, so that release 1.3's grade could be compared
   with this one file by file.
#. ``make start-window`` and ``make start-reopen`` (THREADS=4), for the Start window and the
   model's re-open mend (``doc/testbench.rst``, Start bound).

A first layout, earlier in the same work, placed the spares before the clock tree. Its trees came
out different (clk_core insertion 326.6 ps against 301.5 ps, the DFI registers 25 ps after the
rest), so the stage was moved after the tree, where it touches no tree.

What is unchanged
-----------------

- Releases 1.0 and 1.1: ``make finish`` and ``make eco1-finish`` give routed DEFs byte for byte
  those of release 1.3's commit, built beside them in this run.
- The grade up to its tree: ``6_detail_place.def`` and ``7_cts.def`` are byte for byte those of
  release 1.3's commit, so the floorplan, the placement, the scan chains and the trees are
  release 1.3's. Every class has the same worst slack at placement.

Before and after
----------------

Release 1.3 is run 020 (its release run) and this run's rebuild of its commit, which gave the same
routed DEF and the same classes as run 015. Release 1.4 is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 (this run)
   * - placed cells (sign-off)
     - 61,829
     - 62,912
   * - spare cells, area
     - none
     - 1,080 in 45 groups, 119.4 um2 (1.72% of the cells)
   * - standard-cell area (sign-off)
     - 9,180.7 um2
     - 9,300.0 um2
   * - utilization at the floorplan (own check); of the routed core (sign-off)
     - 52.85%; 55.56%
     - 52.85%; 56.12%
   * - func, setup SS
     - +73.9 ps, clk_core, ``u_ch1.u_sched.gap_elapsed[0]`` to ``u_ch1.u_sched.gap_ok``
     - +72.7 ps, the same path
   * - func, hold FF
     - +13.3 ps, clk_core, ``scan_in[13]`` to ``u_ch0.u_pattern.expected_words[23][42]/SI``
     - +17.3 ps, the same path
   * - shift, setup SS
     - +501.7 ps, path_delay, ``core_rst_n`` to ``u_rst_core_at_p.stage``
     - +503.7 ps, the same path
   * - shift, hold FF
     - +8.9 ps, scan_clk, ``scan_in[13]`` to ``u_ch0.u_pattern.expected_words[23][42]/SI``
     - +13.1 ps, the same path
   * - clk_core insertion at SS (own check)
     - 301.5 ps
     - 299.3 ps
   * - skew at SS: clk_core, clk_fab, pclk (own check)
     - 23.6, 2.8, 5.8 ps
     - 23.8, 2.9, 6.4 ps
   * - DFI port registers at SS: spread from their mean
     - 13.1 ps (249.3 to 272.9 ps, mean 259.8)
     - 13.3 ps (249.2 to 273.0 ps, mean 259.7)
   * - clk_core port registers from their mean, worst corner (sign-off, limit 46.9 ps)
     - 26.6 ps (FF)
     - 24.6 ps (FF)
   * - ``q_read`` offsets at SS
     - -100.0 and -99.9 ps
     - -99.9 and -99.9 ps
   * - SLVT share (own check, spares left out)
     - 3.74%
     - 3.75%
   * - hold buffers (own check, spares left out)
     - 4.81%
     - 4.81%
   * - power on the workload; leakage
     - 65.250 mW; 1.258 mW
     - 65.251 mW; 1.259 mW
   * - static IR drop, worse rail
     - 1.51% (VSS)
     - 1.51% (VSS)
   * - wire length; vias
     - 331,094 um; 601,948
     - 332,295 um; 607,140
   * - router markers; deck markers
     - 0; 0
     - 0; 0

The worst path of every mode is the same path as in release 1.3. The worst path of each clk_core
class after routing, beside release 1.3's, is in ``doc/grade_4266.rst`` (Outcome): every class
holds, and no class moved by more than 15 ps. Of the 1,083 added cells, 1,080 are spares and 3
come from repair, which sized a few cells differently where the spares took free sites.

Sign-off
--------

.. code-block:: text

   make g4266-signoff SIGNOFF_FLAGS=--record
   EQUIVALENT (final netlist against the grade's RTL)
   own checks: SLVT 3.75%, clk_core insertion 299.3 ps, skew 23.8 / 2.9 / 6.4 ps,
               q_read -99.9 / -99.9 ps, hold buffers 4.81%, utilization 52.85%, scan shift 16 chains,
               spares: 45 groups, 1,080 cells, 119.41 um2, 1.72%, reach 27.94 um (clk_core flops
               27.80, clk_fab 19.11, pclk 14.20), PASS
   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
            synth_cells=51231 die_area_um2=21947 core_area_um2=21298 cell_area_um2=9300
            wire_length_um=3.323e+05 power_mw=65.251 period_ns=0.9375 setup_slack_ns=0.072738
            hold_slack_ns=0.013051 timed_endpoints=52802 exceptions=28 excepted_endpoints=1646
            max_delays_ns=1.9375
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Five recorded figures moved, each for a reason of the spares:

- ``cell_area_um2`` 9,180.72 to 9,300: the spares' 119.41 um2, less 0.13 um2 from repair's sizes.
- ``wire_length_um`` 331,094 to 332,295: the tie connections of the spares, 16 inputs on each of
  three TIELO nets per group, and the nets routed again around them.
- ``setup_slack_ns`` 0.07386 to 0.072738 and ``hold_slack_ns`` 0.008943 to 0.013051: the same
  worst paths, with their wires routed again around the spares.
- ``power_mw`` 65.2501 to 65.2507: the spares' leakage and the longer wires.

The other eleven recorded figures, the bench's among them, did not move: the RTL is release 1.3's.

Start window
------------

``make start-window`` ran the bench patch of the Start window and ``STATUS.core_reset``
(``tests/cases/bench_start_window.patch``) on the three configurations and on five RTL copies
(885 s with THREADS=4):

.. code-block:: text

   pass  release_1_0: 12 passed
   pass  release_1_1: 12 passed
   pass  g4266: 12 passed
   pass  start_early1_one_flop_unchecked: 12 passed        (and the four other copies without it)
   pass  start_early1_one_flop: killed, 4 passed, 8 failed
   pass  start_early2_no_pending: killed, 4 passed, 8 failed
   pass  start_early4_unsynchronized: killed, 4 passed, 8 failed
   pass  start_late2_two_stages: killed, 7 passed, 5 failed
   pass  core_reset_at_p_stuck: killed, 11 passed, 1 failed
   FAIL  +test=registers: ... STATUS.core_reset 1 in pclk cycle 9 after presetn (presetn alone, low
         at 4 edges), expected 0

``make start-reopen`` built each configuration's sign-off bench with and without
``tests/cases/model_reopen_start.patch`` and compared every run's verdict and printed figures
(455 s with THREADS=4). The mend changes no run:

.. code-block:: text

   same  release_1_0: 12 passed, 0 failed, 14 figures alike
   same  release_1_1: 12 passed, 0 failed, 14 figures alike
   same  g4266: 12 passed, 0 failed, 14 figures alike

On a mend that does change a run, the Start-window patch given as ``REOPEN_MEND``, the same target
fails as it should: ``DIFF`` for all three, the ``registers`` run longer in each (34,028 against
42,738 cycles in the grade).

Picture
-------

Cell density of the routed grade, with each spare cell marked in cyan (``make
g4266-picture-spares``): 31 logic groups over the standard-cell area, closer together over the
control logic, and the 14 port groups along the edges. None lies in a macro's halo or in the
keep-out at the lower right.

.. image:: 021_g4266_spares_routed.png
   :width: 300
