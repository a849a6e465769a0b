Integration notes
=================

These notes are for the chip team that places ``dre_top`` next to the DDR PHY. The ports and
registers are specified in the interface specification; the plan gives the floorplan and clocks.

Views
-----

``make handoff`` builds every view of the routed block into ``build/flow/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``dre_top.gds`` (the SRAM macros are empty cells of the kit's abstract)
   * - abstract
     - ``dre_top.lef``
   * - timing, one per corner
     - ``dre_top_SS.lib``, ``dre_top_TT.lib``, ``dre_top_FF.lib``
   * - netlist and parasitics
     - ``dre_top.v``, ``dre_top.spef``
   * - constraints, resolved by the timer after the clock tree
     - ``dre_top_func.sdc``, ``dre_top_shift.sdc``

The source constraints are ``constraints/dre_top_func.sdc`` and ``constraints/dre_top_shift.sdc``.
They take their port budgets from the mean clock arrival at the block's port registers, through the
sign-off command's ``at_mean_arrival``, so the port delays count from the clock that the registers
actually see.

Clocks
------

- ``clk_core`` is the PHY's DFI clock (CK/2, 800 MHz) and enters on the east edge between the two
  DFI groups. Its insertion delay is held to 350 ps at every sink at SS, so that the PHY can
  balance its own DFI registers against the block's. The DFI registers of both channels hang on one
  tap beside the port, within 30 ps of their mean arrival at SS and FF.
- The DFI ports carry 450 ps of input and output delay each, because the PHY abuts the east edge.
- ``clk_fab`` (500 MHz) and ``pclk`` (100 MHz) are asynchronous to ``clk_core`` and to each other.
  The streams have 1.0 ns and APB 5 ns outside the block.
- ``scan_clk`` replaces all three at their roots when ``scan_mode`` is 1.

Scheduled offsets
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Planned
     - Achieved (SS)
     - Reason
   * - ``q_read``
     - ``rclk`` of ``u_ch0.u_queue.u_rf.u_macro`` and ``u_ch1.u_queue.u_rf.u_macro``
     - -100 ps
     - -94.6 ps and -89.8 ps on the routed layout, timed on the sign-off's parasitics
     - the queue macro's read and the head decode share one cycle; the early edge also gives the
       register file's read inputs their hold

Resets and start-up
-------------------

- The three resets are asynchronous and active low. Each is synchronized on assertion and release
  in every domain that it reaches, and must stay low for at least two cycles of its own clock while
  every clock runs.
- At power-up, assert all three resets together. The four-phase reset links between the domains
  start from a known state only then; afterwards any one reset may be pulsed alone.
- A typical start: write the limits and ``CONFIG`` (channels and ranks enabled), write
  ``COMMAND.apply``, wait for ``STATUS`` to show both channels ready, load the pattern words, stream
  the trace on ``s_axis`` and write ``COMMAND.start``. Refresh runs from the moment a channel is
  ready.

Floorplan and power
-------------------

- Die 120.96 x 181.44 um, DFI on the east edge, streams and APB on the west edge, scan on the
  north edge and ``tmon_hot`` on the south edge just west of the keep-out.
- The 30 x 30 um keep-out at the southeast corner is left for the die's thermal and process
  monitor: no cells and no M1 to M4 shapes inside it. Only the block's M5 and higher grid crosses
  it.
- Signals use M1 to M7. The supply pins are the block's M9 straps; M8 and M9 carry only power.
- The block's static drop is measured with its M9 pins held at the supply, at SS with each 256x64
  macro at 3 mW and each other macro at 2 mW. Because the drops of the levels add, the chip grid
  must keep its own drop to these pins within the chip's budget less the block's figure in the
  README.

Scan
----

Sixteen chains, each within one clock domain, run from ``scan_in[i]`` to ``scan_out[i]``. ASAP7's
scan flop has only an inverted output, so a chain may invert; the stitching report in
``build/flow`` gives each chain's length and polarity. In function mode ``scan_mode`` and
``scan_en`` must be 0.
