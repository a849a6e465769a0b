q_read offset
=============

The read clocks of both queue macros (``u_ch0.u_queue.u_rf.u_macro/rclk`` and the same in
``u_ch1``) are planned 100 ps ahead of the mean of their channel's registers, within 15 ps at SS.

Failed attempts
---------------

- Hanging the pin directly on the clk_core tree net nearest to it whose driver switches before
  the target found nothing. With the mux driving the three taps alone, the earliest tree nets
  switched at 143 ps against a target of 159 ps, and the macro came at 233 ps on the nearest of
  them, 95 um away.
- A root buffer beside the mux brought the channel mean to 229 ps (target 129 ps). A buffer
  beside the pin fed from the trunk gave 162 ps, and from the band's tap 175 ps.
- A chain of repeaters every 40 um from the root buffer to the pin gave 230 ps: each SLVT
  BUFx12 stage costs more at SS than the wire that it saves.

.. code-block:: text

   CTS u_ch0.u_queue.u_rf.u_macro/rclk from _0795_: 162.1 ps for 128.7
   CTS u_ch0.u_queue.u_rf.u_macro/rclk from clk_core_north5104: 175.4 ps for 128.7
   Error: u_ch0.u_queue.u_rf.u_macro/rclk comes at 230.3 ps off the trunk, after its target of 128.7 ps

Fix
---

The pins keep their own buffer beside them, fed from the trunk. Where that is still late, a
buffer goes in between the trunk and the three taps, which moves every register later and
leaves the ``q_read`` branch where it is. One such buffer was needed (the offsets were 12.9 ps
late before it). The insertion delay stays far under 350 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Pin
     - Plan (ps)
     - Achieved at SS (ps)
     - Channel mean at SS (ps)
   * - q_read
     - ``u_ch0.u_queue.u_rf.u_macro/rclk``
     - -100
     - -104.9
     - 277.3
   * - q_read
     - ``u_ch1.u_queue.u_rf.u_macro/rclk``
     - -100
     - -106.6
     - 276.7

Figures are from estimated wires after the tree. The achieved offset on the extracted layout is
not yet measured by a script of our own.
