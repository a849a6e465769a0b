4266 grade: DFI tap balanced against the mean
=============================================

The DFI registers must lie within 46.9 ps of the mean clk_core arrival over all registers, the
reference of the constraints and of the sign-off's clocks check. In runs 013 and 014 they lay 47.7
ps before it at SS. The tree stage balances its three taps against each other on its own estimate,
which stopped at ``dfi 236.6 north 247.1 south 238.7`` ps, while the report of the same stage, with
the macro pins and offsets in place, gave ``dfi 243.9 north 277.2 south 274.1``: the loop under-read
the band trees by 30 and 35 ps and the DFI tree by 7 ps. The balance now counts a routing
allowance on each tap, 25 ps on the band taps in this grade (``tap_route_allowance`` in
``grade/settings_4266.tcl``, 0 in the release). The loop put two more delay buffers ahead of the
DFI tap (commit ``89498b4``):

.. code-block:: text

   CTS balance round 4: dfi 265.7 north 272.1 south 263.7
   slow  tap dfi   mean  273.2 ps
   slow  tap north mean  275.9 ps
   slow  tap south mean  273.1 ps

.. code-block:: text

   014    func  setup SS     25.7 ps  clk_core      u_regs.u_core.counter[289] -> u_regs.u_core.counter[319]
   015    func  setup SS     61.9 ps  clk_core      (flow; 73.9 ps at sign-off, run 016)
   014    func  hold  FF     16.6 ps  clk_core      scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   015    func  hold  FF     13.4 ps  clk_core
   014    shift hold  FF     12.5 ps  scan_clk      scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   015    shift hold  FF      9.3 ps  scan_clk
   ECO: nothing to repair

The worst paths of run 015 by name are in run 016, from the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 014
     - Run 015
   * - DFI registers, earliest from the mean of all clk_core registers
     - 47.7 ps
     - 12.3 ps (26.6 ps at FF)
   * - clk_core insertion, latest sink
     - 303.1 ps
     - 301.5 ps
   * - clk_core skew
     - 56.1 ps
     - 23.6 ps
   * - ``q_read`` offsets
     - -104.3, -98.9 ps
     - -100.0, -99.9 ps
   * - SLVT share
     - 2.85%
     - 3.74%
   * - hold buffers, of cell area
     - 4.85%
     - 4.81%

The DFI input paths lost hold margin as their registers moved later, and the shift-mode hold at FF
came down to 9.3 ps in the flow, all positive without further repair. Every own check passed on
this layout, the floorplan and scan rules at the floorplan and placed stages included.

.. image:: 015_g4266_routed.png
   :width: 240
