First layout and sign-off
=========================

The whole flow ran from synthesis to GDS (``make finish``) in about 3 minutes on 8 threads, and
``signoff run signoff/dre_top.toml -j 8 --out build/signoff/full`` then ran in full on the
routed DEF and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - clk_core setup WNS (ps)
     - Worst hold (ps)
     - Notes
   * - synthesis to placement
     - 21
     - -23.1
     - -23.9 (clk_fab)
     - ideal clocks
   * - clock tree
     - 26
     - -60.2
     - -306.0
     - port budgets still against ideal clocks
   * - repair
     - 18
     - +127.6
     - +9.6
     - 2,143 hold buffers, 2.13% of cell area, SLVT 2.2% of cells
   * - global route
     - 12
     - +230.3
     - +10.5
     - no overflow (1 track left after 3 rounds, then none)
   * - detailed route
     - 9
     - 
     - 
     - 0 violations, 0 antenna violations
   * - finish (fill, GDS, extraction)
     - 102
     - +283.7
     - -12.5 (TNS -216.9)
     - the flow's own extraction, both corners

The cell area is 9,000 um2 at routing (11,537 um2 with the macros, 54% of the core).

Sign-off
--------

Functional mode met setup and hold at SS, TT and FF. The timing misses are in shift mode:

.. code-block:: text

   fail hold/shift/SS: -0.16107 ns (at least 0), u_mismatch.read_gray[1]$_DFF_P_/QN to
        u_mismatch.u_sync_read.stage[1]$_DFF_P_/D; 201 of 26117 endpoints miss, by 5.389 ns in all
   fail hold/shift/FF: -0.11807 ns; 360 of 26117 endpoints miss, by 12.47 ns in all
   fail output_hold/shift/FF: -0.020922 ns, u_mismatch.out_event[28]$_DFFE_PP_/QN to m_axis_tdata[28];
        59 of 270 endpoints miss

In shift mode scan_clk reaches all three trees, so the crossings between clk_fab and clk_core are
timed as one clock. The clock tree stage had lined the trees up with delay buffers on the
scan_clk branches (clk_core 554.8, clk_fab 554.4, pclk 552.7 ps), but scan_clk is data in the
functional constraints that the repairs read, and the setup repair removed those buffers
(32 lines of them in the tree stage's DEF, 3 after repair). The clk_fab registers then clock
about 150 ps ahead of clk_core in shift mode. The fix keeps the scan_clk branch and delay
buffers and their nets from the repairs (dont_touch).

The layout checks failed on the power grid:

.. code-block:: text

   fail drop/VDD: 2.1479 % (at most 2), 13.5 mV at u_mismatch.u_rf.u_macro (20.32, 47.184)
   fail drop/VSS: 2.5505 % (at most 2), 16.1 mV at u_mismatch.u_rf.u_macro (20.32, 46.416)
   fail rule/M6.W.2: 179 of 'Max. vertical width of M6 : 640nm' at (28.57, 94.88) ...
   fail rule/V6.S.1-2-3: 11374 of 'Min. spacing between V6 : 45nm' at (33.81, 100.28) ...

The V6 markers are in the stacked vias that join the M5 straps to M8, which pdngen lays with
cuts closer than the deck's 45 nm. The M6 width markers lie on the same M6 strap rows (5.4 um apart), so both
are taken to come from that connection of the floorplan's grid, and the fix to try is a wider
cut pitch on it. The drop peaks at
the mismatch macro in the west column, which the M5 straps feed only from above.

The clock check passed the port-register spread at every corner and failed on slew at TT:

.. code-block:: text

   fail slew/func/TT: 65.649 ps (at most 60), u_ch1.u_refresh.bank_row[131]$_DFFE_PP_/CLK; 113 of 12805 pins over

The tree's leaves aimed at 37.5 ps at SS on estimated wires. After routing, 113 register clock
pins stand over the 60 ps limit at TT, so the leaves need a tighter slew aim (the tree builder's
-max_slew) or smaller clusters. Sign-off's mean clk_core arrival is 274 ps at SS, 210 at TT and
175 at FF, clk_fab 102 ps and pclk 189 ps at SS.

The verdict was ``SIGNOFF FAIL``, with bench, coverage, mutants, gatesim, crossings, ir, drc,
slack, clocks, goals (``bench_dfi_mbytes_per_s`` 12,448 against 12,800) and record failed.

Unchanged by the layout and left to their owners: the testbench runs ``refresh``,
``packet_reset`` and ``turnaround`` fail on RTL and on both netlists (APB writes to 0x044 and
0x048 answered with ``pslverr``, and mismatch overflows against the model), which also stops
coverage and mutants, and 871 crossings have no entry in the sign-off configuration.

Passed: lock, size, placement, structure, design, grid, lvs, equiv, rtl, macros, electrical,
parasitics, corners, power, routing (no router marker, opens or shorts), exceptions and sdc.

Not yet rerun: the fixes above (scan_clk buffers kept, grid cut pitch, leaf slew) have not been
through a layout, and the achieved q_read offset has not been measured on the extracted
layout.
