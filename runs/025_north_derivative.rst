North-edge derivative: first build and record run
=================================================

The first full build of the derivative for sites with the PHY on the north side
(``doc/floorplan_north.rst``), from release 1.5's source, and its record sign-off. It ran with 8
threads, in the project's build folder, at commit ``910e95e``, in this order:

#. ``make north-place`` and ``make north-classes-placed``: the floorplan judged at placement, before
   any tree. Placed func setup -2.2 ps (bar: no worse than -47 ps); the worst path of each class is
   in ``doc/floorplan_north.rst`` (Placement). No change followed.
#. ``make north-finish`` (about 3 minutes from the tree on), ``make north-latency``, ``make
   north-port-hold``, ``make north-classes``, ``make north-pictures``, ``make north-check-floorplan``
   and ``make north-check-floorplan-bad``, ``make north-own-checks``, ``make north-handoff``,
   ``make north-compare-views``, and a first whole sign-off without the record flag, whose only
   failure was ``record`` (no row yet).
#. ``make north-signoff SIGNOFF_FLAGS=--record``: the project's equivalence proof, the own checks
   and the whole sign-off, which wrote the configuration's recorded figures into
   ``runs/signoff.csv``.

Meanwhile the release layouts were rebuilt from synthesis with the flow scripts that now take the
edges and plans as settings (commit ``7ddd6e1``): the routed DEFs of releases 1.0, 1.1, 1.4 and 1.5
are byte for byte those of release run 024.

Layout
------

.. image:: 025_north_routed.png
   :width: 480

The routed block (``make north-picture``, ``flow/picture.tcl``): macros, clock nets and the keep-out
at the northeast corner. The FIFO band lies along the south edge, the pattern macros back to back
at the split under the DFI rows.

.. image:: 025_north_placed.png
   :width: 448

Cell density at placement (``scripts/picture_density.py`` on ``6_detail_place.def``, bins of 1.62
um, black empty to red full, macros grey). The strip of rows under the FIFO band holds the port
buffers and stream registers.

.. image:: 025_north_demand.png
   :width: 480

.. image:: 025_north_demand_northeast.png
   :width: 432

The global router's demand after its repair (``9_global_route``), from its guides
(``scripts/picture_congestion.py``): each gcell of 0.57 um coloured by the larger of its horizontal
and vertical track use over the tracks of M2 to M7 less the flow's adjustment of 0.25, black at 0,
green to yellow to red at 100%. The second picture is the northeast corner from x = 100 um and y =
60 um, where the north pins, both channels' buses and the keep-out meet. By this estimate 2.38% of
the block's gcells and 1.62% of the corner's are over 80%, and 0.11% and 0.06% over 100%; the
router itself ended with one track of overflow on one gcell edge, and detailed routing with no
marker. The estimate counts a net once in every gcell that its guides cover, so it reads higher
than the router's own count.

Floorplan and placement
-----------------------

.. code-block:: text

   OUTLINE cells 8280.6 um2 (12811 flops at 0.3645), macros 2536.6 um2
   OUTLINE die 181.44 x 120.96 um, core less keep-out 20462.1 um2, utilization 52.86%
   MACRO u_ch0.u_pattern.u_sram.u_macro       fakeram_256x64       R0 at 71.982 61.680
   MACRO u_ch0.u_queue.u_rf.u_macro           fakeregfile_128x64   R0 at 59.346 17.280
   MACRO u_ch1.u_pattern.u_sram.u_macro       fakeram_256x64       MY at 92.718 61.680
   MACRO u_ch1.u_queue.u_rf.u_macro           fakeregfile_128x64   MY at 113.346 17.280
   MACRO u_ingest.u_rf_hi.u_macro             fakeregfile_64x64    R0 at 102.546 17.280
   MACRO u_ingest.u_rf_lo.u_macro             fakeregfile_64x64    MY at 70.146 17.280
   MACRO u_mismatch.u_rf.u_macro              fakeregfile_32x46    MY at 17.280 17.280
   clk_core      setup  endpoints  24159  worst      -2.2 ps  (placed, ideal clocks, SS)
   ok    clk_core at 90.732 um, split at 90.72 um
   ok    dfi0_* from 1.74 um, within 89.4 um west of the split
   ok    dfi1_* to 146.27 um, keep-out from 151.44 um
   ok    tmon_hot at 88.96 um, keep-out from 90.96 um
   ok    M5 pins off the 62 M5 straps that reach their edge: nearest pin centre 0.108 um from a strap edge
   CHECK PASS (0 misses)           (floorplan and placed)

``make north-check-floorplan-bad``: each damaged copy fails with the misses of its damage and no
other.

.. code-block:: text

   == north_pin_wrong_edge
   MISS  dfi1_*     163 pins on the north edge on M4 M5, 91.26 to 181.40 um
   MISS  dfi1_* to 181.40 um, keep-out from 151.44 um
   == north_keepout_entered
   MISS  instances inside the keep-out: 1 _1597_
   MISS  M1 to M4 shapes inside the keep-out: 1 {VDD M3}
   == north_macro_turned
   MISS  u_ch0.u_queue.u_rf.u_macro MY, pins face east (plan west)
   MISS  u_ch0.u_queue.u_rf.u_macro logic of 325 pins lies west (mean x 54.5 um, macro centre 63.5 um)

Clock tree and routing
----------------------

.. code-block:: text

   CTS tap dfi     300 registers at 90.732 115.88
   CTS tap east   5469 registers at 140.24 68.82
   CTS tap west   6066 registers at 38.84 72.88
   CTS offset q_read   u_ch0.u_queue.u_rf.u_macro/rclk  plan -100.0 ps  achieved -105.8 ps (tree stage, aim -105.5)
   CTS offset q_read   u_ch1.u_queue.u_rf.u_macro/rclk  plan -100.0 ps  achieved -104.7 ps (tree stage, aim -105.5)
   SPARES 46 groups, 1104 spare cells (1.92% of 57378 standard cells), 122.06 um2
   [INFO GRT-9038] Overflow of the first routes: 1706 tracks on 1244 gcell edges, 428 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   ECO: before, func mode: worst setup 102.8 ps (SS clk_core), worst hold 17.7 ps (FF clk_core), 0 failing endpoints
   ECO: before, shift mode: worst setup 460.1 ps (SS path_delay), worst hold 16.3 ps (FF scan_clk), 0 failing endpoints
   ECO: nothing to repair

DFI ports at FF (``make north-port-hold``, flow extraction):

.. code-block:: text

   FIGURE hold dfi0 output    ports   86  worst    50.6 ps at dfi0_wrdata_p0[28]  median    61.5 ps
   FIGURE hold dfi0 input     ports   67  worst    29.9 ps at dfi0_rddata_w1[31]  median    34.4 ps
   FIGURE hold dfi1 output    ports   86  worst    52.1 ps at dfi1_wrdata_p1[13]  median    62.6 ps
   FIGURE hold dfi1 input     ports   67  worst    27.1 ps at dfi1_rddata_valid_w1  median    36.2 ps
   FIGURE constant outputs without a hold path: 20
   FIGURE port registers 300, arrival against the mean of 11841 clk_core registers (159.3 ps): min -5.1 mean -2.8 max -0.6 ps

Sign-off
--------

.. code-block:: text

   make north-signoff SIGNOFF_FLAGS=--record
   EQUIVALENT (final netlist against release 1.5's RTL)
   own checks: SLVT 3.26%, clk_core insertion 281.7 ps, skew 26.5 / 3.4 / 7.2 ps,
               q_read -100.1 / -100.2 ps, hold buffers 4.81%, utilization 52.87%,
               scan shift 16 chains (12,797 flops), four-state 0 unknown samples (RTL and netlist),
               spares: 46 groups, 1,104 cells, 122.06 um2, 1.75%, reach 24.98 um, PASS;
               floorplan check PASS (floorplan and placed)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed   (clk_core port registers 18.9 ps from their mean at SS, limit 46.9)
   PASS  ir           2 of 2 items passed     (VDD 0.969%, VSS 1.283%, both at u_mismatch.u_rf.u_macro)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 bench_cycles=25499
            synth_cells=51272 die_area_um2=21947 core_area_um2=21298 cell_area_um2=9368
            wire_length_um=3.3123e+05 power_mw=65.73 period_ns=0.9375 setup_slack_ns=0.10291
            hold_slack_ns=0.015913 timed_endpoints=52814 exceptions=28 excepted_endpoints=1648
            max_delays_ns=1.9375
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other results
-------------

- ``make north-compare-views``: each Liberty view within 0.4 ps of flat timing on all 18 compared
  arcs (0.4 ps at SS and TT, 0.1 ps at FF).
- ``python3 scripts/compare_lef_pins.py`` on release 1.5's abstract and the derivative's: 649 pins
  agree in name, direction and use (338 inputs, 309 outputs, 2 supply); a copy with ``tmon_hot``
  renamed and ``clk_core`` turned to an output fails with three misses.
- ``make north-early``: SIGNOFF PARTIAL on the placed DEF, 5 checks passed, as CI runs it.
- ``make north-check-spares-bad``: fails as it must on a copy that lost group 20 and one tie
  connection.

What was not run or not checked:

- The derivative has no ``[frozen]`` reference: it is a new layout, and nothing of release 1.5's
  masks is kept.
- The compare-to-mismatch budget of the plan (about 400 ps of 880 for channel 1) was checked as
  slack: channel 1's path keeps +410.7 ps placed and +445.1 ps routed (``make north-classes``,
  class ``compare1_to_mismatch``, added after this run's commit).
- The carried items of release 1.5 stand (README, Open items): none of them was closed by this run.
