4266 grade: placement at 937.5 ps
=================================

The release 1.1 source (the release RTL with the locked hot_rate patches) was synthesized at
937.5 ps with the release script and placed on release 1.1's outline (``make g4266-place``,
commit ``4cc001e``), with scan flops, clock gates, 5% OCV and 28.1 ps of setup uncertainty, and
ideal clocks. The worst path of each class comes from ``scripts/report_classes.tcl`` at SS on
placement estimates.

Synthesis gave 51,238 cells and 12,815 flops (release 1.1: 51,149 and 12,808 at 1,250 ps), with
1,355 LVT cells against 573. At the floorplan the cells come to 8,277.5 um2 with every flop at the
scan flop's area, and 10,814.1 um2 with the macros: 52.85% of the core less the keep-out, inside
the window of the 53% target (at most 10,947 um2) by 133 um2.

.. code-block:: text

   clk_core      setup  endpoints  24156  worst      14.7 ps  TNS         0.0 ps
   clk_core      hold   endpoints  24156  worst      11.7 ps  TNS         0.0 ps
   clk_fab       setup  endpoints    544  worst     300.8 ps  TNS         0.0 ps
   clk_fab       hold   endpoints    544  worst     -23.9 ps  TNS     -1255.7 ps
   scan_clk      hold   endpoints  26393  worst     -23.9 ps  TNS     -1255.7 ps
   Design area 11308 um^2 53% utilization.

Every ``clk_core`` class met the period at placement. The tightest were the compare (+14.7 ps,
``u_ch0.u_pattern.expected_head[2]`` to ``u_ch0.u_compare.checked_lanes[4]``) and the unpack
(+27.5 ps); around the issue loop the head registers had +82.9 ps in and +57.6 ps out. The
estimate of about -134 ps made from release 1.1's routed slack did not hold, because synthesis at
the new period built a faster netlist rather than the old one at a shorter clock. The full table
of classes and the plan drawn from it are in ``doc/grade_4266.rst``. The clk_fab and shift hold
misses are the ``s_axis_tdata`` paths into the ingest macros, as in run 001, and are left to the
hold repair after the tree.

.. image:: 012_g4266_placed.png
   :width: 240

Cell density at placement (``scripts/picture_density.py``): macros in grey, the keep-out at the
south-east corner empty.
