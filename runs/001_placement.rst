Placement
=========

The flow ran from synthesis to detailed placement (``make place``) on the full design, with ideal
clocks and the functional constraints at SS. Synthesis gave 51,092 cells and 12,812 flops, and
the floorplan a die of 120.96 x 181.44 um at 52.8% utilization without the keep-out.

.. code-block:: text

   clk_core   setup  endpoints  35984  worst      80.1 ps  TNS         0.0 ps
   clk_core   hold   endpoints  35984  worst      13.7 ps  TNS         0.0 ps
   clk_fab    hold   endpoints    544  worst     -23.9 ps  TNS     -1255.7 ps
   Design area 11260 um^2 53% utilization.

The clk_fab hold misses are all from ``s_axis_tdata`` straight into the write data pins of the
ingest macros. The port has 0 ps of minimum input delay and the macros need hold at their pins,
so these paths are left to the hold repair after the clock tree, which sees the real clock
arrival.

With ideal clocks the queue macro to head register paths had +394 ps and the paths into the
queue macros' read pins +670 ps. The ``q_read`` offset of -100 ps was kept on that basis. The
``head`` group was dropped, because the paths into the head registers (+254 ps) and from them
through the issue loop (+230 ps) are balanced and no path needs it.

Size and RANKS
--------------

The planned size is 50,000 cells with RANKS accepted from 1 to 2. The same RTL, synthesized with the
same script and constraints, gave:

.. list-table::
   :header-rows: 1

   * - RANKS
     - Cells
     - Flops
     - Area (um2, with macros)
   * - 2
     - 51,092
     - 12,812
     - 9,799
   * - 1
     - 43,673
     - 11,401
     - 8,802

RANKS = 2 comes nearest 50,000 (2.2% over), so it stays, and the planned size needs no correction.
The run at RANKS = 1 was made only for this count and went no further than synthesis.

Rerun
-----

The placement was run again when the clock routing layers in the settings went from M4-M7 to
M5-M6, together with the new settings of the later stages. Synthesis and the floorplan came out
the same (8,264 um2 of cells with 12,805 flops at scan area, the same outline and macro places),
but timing-driven global placement took another course:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Rerun
   * - clk_core setup WNS (SS, ideal clocks)
     - +80.1 ps
     - -23.1 ps (TNS -70.5 ps)
   * - clk_core hold WNS
     - +13.7 ps
     - +10.1 ps
   * - clk_fab hold WNS
     - -23.9 ps
     - -23.9 ps
   * - design area with macros
     - 11,260 um2
     - 11,248 um2

The cause of the difference was not isolated. The only setting that the placer reads and that
changed is the clock layer range. The later stages start from the rerun.

.. image:: 001_placed.png
   :width: 360
