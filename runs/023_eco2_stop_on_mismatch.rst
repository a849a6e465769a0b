ECO 2: stop on mismatch on the spares
=====================================

The metal-only change of release 1.5 (``doc/eco_stop_on_mismatch.rst``), laid out on release 1.4's
routed and filled database of the 4266 grade and signed off with the record flag. It ran with 8
threads, in the project's build folder, in this order:

#. ``make eco2-trial`` and ``make eco2-trial-signoff`` (``frozen``, ``crossings``, ``equiv`` and
   ``rtl``): the ``CONTROL`` register and its data gate alone.
#. ``make eco2-finish`` with the first whole map, and the sign-off's logic checks on it. The
   read-back terms missed the read turn, and ``equiv`` and ``rtl`` failed on ``apb_prdata[3]`` and
   ``apb_prdata[4]`` (design review G16). The map was corrected.
#. ``make eco2-finish`` with the present map (2.5 minutes), ``make eco2-paths``,
   ``make eco2-latency``, ``make eco2-picture``, ``make eco2-own-checks``, ``make
   eco2-equivalence``, ``make eco2-compare-views``.
#. ``make eco2-signoff SIGNOFF_FLAGS=--record``: the whole sign-off, which wrote the
   configuration's recorded figures into ``runs/signoff.csv``.

Netlist change
--------------

.. code-block:: text

   ECO2 taken: spare_g16_flop_0       SDFHx1_ASAP7_75t_R   CONTROL.stop_on_mismatch register, pclk
   ECO2 taken: spare_g16_aoi22_0      AOI22x1_ASAP7_75t_R  CONTROL bit 3 write and reset
   ECO2 taken: spare_g16_nand2_0      NAND2x1_ASAP7_75t_R  read data bit 3, CONTROL selected and bit 3 set
   ECO2 taken: spare_g16_oai21_0      OAI21x1_ASAP7_75t_R  read data bit 3, qualified by the read turn
   ECO2 taken: spare_g16_inv_0        INVx1_ASAP7_75t_R    read data bit 3
   ECO2 taken: spare_g30_oai21_0      OAI21x1_ASAP7_75t_R  read data bit 4, ID version 3
   ECO2 taken: spare_g19_flop_0       SDFHx1_ASAP7_75t_R   stop_on_mismatch synchronizer stage 1
   ECO2 taken: spare_g19_flop_1       SDFHx1_ASAP7_75t_R   stop_on_mismatch synchronizer stage 2
   ECO2 taken: spare_g19_nand2_0      NAND2x1_ASAP7_75t_R  event of either channel
   ECO2 taken: spare_g19_inv_0        INVx1_ASAP7_75t_R    Stop command pulse
   ECO2 taken: spare_g19_aoi21_0      AOI21x1_ASAP7_75t_R  stop pulse, Stop or mismatch
   ECO2: 11 spares taken, 39 pins moved, 0 cells changed, 34 nets to route
   ECO2: router DRC after the change, 0 markers

By group and kind: g16 five (SDFHx1, AOI22, NAND2, OAI21, INV), g19 five (two SDFHx1, NAND2, INV,
AOI21), g30 one (OAI21). The 34 nets are 11 new ones (``eco2_*``), 14 of the design (``u_regs._1467_``,
``_1468_``, ``_1470_``, ``_0855_``, ``_1029_``, ``_1109_``, ``_1054_``, ``_1131_``, ``_1132_``,
``u_regs.u_core._0426_``, ``_0431_``, ``_0432_`` and the two clock leaves) and 9 tie nets of the
three groups. They gained 256.8 um of wire, 80 um of it on the two ``event_held`` nets, which now
run to g19 (``eco/net_lengths.py``). The router changed one more net to make room; the sign-off
counts 35 rerouted. The rerouted nets use M1 to M7 and the vias between them.

.. image:: 023_eco2_spares.png
   :width: 480

The taken spares (green) and their new nets (yellow): g30 upper left, g16 right, g19 lower middle.

Sign-off
--------

.. code-block:: text

   make eco2-signoff SIGNOFF_FLAGS=--record (24 minutes, with the project's proof and own checks first):
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   PASS  frozen       8 of 8 items passed     ports, pins, pin_order, outline, base_layers,
                                              layer/M8, layer/V8, layer/M9: 0 changes each
   PASS  goals        8 of 8 items passed     cells_added 0, cells_removed 0, cells_moved 0,
                                              cells_resized 0 (each at most 0); nets_rerouted 35
                                              (at most 51)
   PASS  crossings    14 of 14 items passed   synchroniser/spare_g16_flop_0 among them
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed     lines 99.8% (1,021 of 1,023), branches 98.9% (462 of 467)
   PASS  mutants      2 of 2 items passed     all 29 of 30 (survivor 16), control 20 of 20
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed     0 markers judged (50 of 247 windows)
   PASS  routing      5 of 5 items passed     0 router violations, 0 nets above M7
   SIGNOFF PASS dre_top-4266-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The trial's sign-off (``frozen``, ``crossings``, ``equiv``, ``rtl``) passed ``frozen`` with 0
changes to the base layers and 9 nets rerouted, passed ``crossings``, and failed ``equiv`` and
``rtl`` on the three registers that the trial left alone, as expected
(``doc/eco_stop_on_mismatch.rst``, Trial).

Recorded figures that moved against release 1.4's grade, each for a reason of the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Reason
   * - synth_cells
     - 51,231
     - 51,272
     - the sign-off's reference is the changed RTL's synthesis (3 flops, 4 gates in ``u_regs``,
       and small moves elsewhere); the layout keeps release 1.4's cells
   * - timed_endpoints, excepted_endpoints
     - 52,802, 1,646
     - 52,808, 1,648
     - the three new flops: six more timed endpoints, two of them under the design's timing
       exceptions
   * - wire_length_um
     - 332,295
     - 332,552
     - the rewired nets (256.8 um by ``eco/net_lengths.py``)
   * - hold_slack_ns
     - 0.013051
     - 0.013084
     - same path (``scan_in[13]`` to ``u_ch0.u_pattern.expected_words[23][42]/SI``, shift, FF)
       on the new extraction
   * - power_mw
     - 65.2507
     - 65.2535
     - the new flops' clock pins and the rewired nets' load

Setup slack (72.7 ps), cell area, die and core area and the bench figures are unchanged.

Timing before and after
-----------------------

The worst path of each mode, from the sign-off (release 1.4 from run 022):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Release 1.4
     - Release 1.5
     - Path (both)
   * - func, setup SS
     - +72.7 ps
     - +72.7 ps
     - ``u_ch1.u_sched.gap_elapsed[0]`` to ``u_ch1.u_sched.gap_ok``
   * - func, hold FF
     - +17.3 ps
     - +17.3 ps
     - ``scan_in[13]`` to ``u_ch0.u_pattern.expected_words[23][42]/SI``
   * - shift, setup SS
     - +503.7 ps
     - +503.6 ps
     - ``core_rst_n`` to ``u_rst_core_at_p.stage``
   * - shift, hold FF
     - +13.1 ps
     - +13.1 ps
     - ``scan_in[13]`` to ``u_ch0.u_pattern.expected_words[23][42]/SI``

The worst paths through the new logic (``make eco2-paths``, flow extraction, func mode): setup
+609.9 ps from ``event_held[0]`` to ``stop`` through ``spare_g19_nand2_0``, ``spare_g19_aoi21_0``
and the NOR2; hold +18.7 ps at FF between the two synchronizer stages; the read data paths keep
over 3 ns of setup. ``doc/eco_stop_on_mismatch.rst`` (Timing) gives every path before and after,
and the two clock leaves.

Other results
-------------

- Own checks on the changed layout (``make eco2-own-checks``): SLVT 3.75%, clk_core insertion
  299.3 ps and skew 23.8 ps, ``q_read`` -99.9 and -99.9 ps, hold buffers 4.81%, utilization at the
  floorplan 52.85%, scan shift through all 16 chains (12,794 flops, 90 spare flops off the
  chains), no unknown control output in the RTL or the netlist, and the spare check with the map:
  11 taken, 1,069 free, free worst reach 27.94 um.
- ``make eco2-check-spares-bad`` fails as it must on a copy with one taken pin open and one free
  spare on a signal net.
- ``make eco2-compare-views``: each Liberty view within 0.5 ps of flat timing on every compared arc.
- ``make eco2-latency``: clk_core and clk_fab arrivals as release 1.4's; pclk port registers
  295 (the new flop among them), at most 182.5 ps at SS.

What failed or went unchecked:

- The first whole map failed ``equiv`` and ``rtl`` (read-back terms without the read turn) and was
  corrected before this run.
- The goals were written into the configuration after that first whole ECO run.
- A hand-made mutant that reads the new bit ahead of its synchronizer survives the bench
  (``doc/testbench.rst``, Stop on mismatch).
- The three new flops are in no scan chain; about 38 stuck-at faults are lost to the test program,
  counted by hand.
