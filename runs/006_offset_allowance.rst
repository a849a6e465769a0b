Offset allowance trial
======================

On the routed layout of run 005 the q_read clock pins came -75.2 ps (channel 0) and -69.1 ps
(channel 1) against the channel registers at SS, outside the 15 ps window around the -100 ps
plan, although the tree stage had estimated -99.0 and -96.5 ps. The branch from the east trunk to
the west macro column is long, and its routed delay exceeds the estimate by 25 to 31 ps.

The trial aimed the tree stage 28 ps earlier than the plan (-128 ps), on a copy of the flow, so
that routing would bring the pins back to about -100 ps. The tree stage moved the three trunk taps
later twice (the channel mean rose from 247 to 314 ps), and then stopped on its own check:

.. code-block:: text

   CTS offsets late by up to 31.5 ps: the taps move later
   CTS offsets late by up to 14.2 ps: the taps move later
   CTS offset q_read   u_ch0.u_queue.u_rf.u_macro/rclk   plan -100.0 ps  aim -128.0 ps  achieved  -77.0 ps
   Error: cts.tcl, 312 offset of u_ch0.u_queue.u_rf.u_macro/rclk missed its aim by more than 15 ps

Moving the taps later also lengthened the macro branch, which hangs on the same trunk, so the gap
did not open. The trial was not taken into the flow.

The late figures came from the own check's extraction. Timed on the sign-off command's parasitics of
the same layout (run 007), the pins lie at -94.6 and -89.8 ps, within the window, so no allowance
is needed.
