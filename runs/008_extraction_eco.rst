Flow timing against sign-off, offsets and the ECO stage
========================================================

Run 007 left two open items: the own checks read clk_core about 70 ps earlier than the sign-off on
the same layout, and the q_read offsets landed at -94.6 and -89.8 ps against a plan of -100 ps.
This run finds the cause of the first, makes the flow's own timing agree with the sign-off, aims the
offsets again and adds an ECO stage. The RTL is unchanged (frozen at ``c69973e``).

The 70 ps
---------

The own checks (``scripts/load_timing.tcl``) fell back to an extraction of their own when no SPEF
was given. That branch called ``extract_parasitics`` and never wrote and read back a SPEF, and the
timer only sees an extraction through ``read_spef``. Every net was timed without wire:
``report_parasitic_annotation`` found 62,849 unannotated drivers. On the layout of run 007, at SS:

.. list-table::
   :header-rows: 1

   * - Arrival (late)
     - extraction not read
     - sign-off's SPEF read
   * - ``u_ch0.u_queue.u_rf.u_macro/rclk``
     - 119.8 ps
     - 180.9 ps
   * - a channel 0 register (``u_ch0.u_sched.active``)
     - 187.2 ps
     - 283.2 ps
   * - q_read offset, channel 0 and 1 (own check)
     - -75.2 and -69.1 ps
     - -94.6 and -89.8 ps

The own checks now require a SPEF for a routed layout and read the flow's own per corner.

The two SPEFs
-------------

``scripts/compare_parasitics.py`` compared the flow's SPEF (the router's own extractor) with the
sign-off's on the layout of run 007. The cut layers carry the same resistance in both (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8; only V9, which carries no signal, is 0 in
the flow and 6.3 at sign-off). The clock nets agree closely:

.. list-table::
   :header-rows: 1

   * - Net
     - C flow / sign-off (fF)
     - R flow / sign-off (ohm)
     - Elmore flow / sign-off (ps)
   * - ``clk_core`` (port to root buffer)
     - 0.81 / 0.77
     - 181.8 / 186.3
     - 0.06 / 0.06
   * - ``clk_core_trunk5164`` (trunk)
     - 0.36 / 0.30
     - 167.3 / 172.1
     - 0.03 / 0.03
   * - ``clknet_0_clk_core_dfi5165`` (DFI tap)
     - 25.21 / 24.15
     - 4115.9 / 4138.6
     - 13.12 / 13.04
   * - ``clknet_4_0__f_clknet_0_clk_core_south5167`` (leaf)
     - 14.42 / 13.94
     - 3194.9 / 3257.5
     - 2.73 / 2.72
   * - ``q_read_clock5179`` (channel 0 macro pin)
     - 0.28 / 0.24
     - 105.1 / 107.0
     - 0.02 / 0.02

Over the whole design the router's extractor read 52.3 pF against 47.1 pF (43.3 pF to ground
against 27.7, 9.0 pF of coupling against 19.4). Its options and older engine versions changed that
by 2 pF at most. The same layout, timed at SS on either SPEF in the same session, gave a worst
setup slack of 175.9 ps on the flow's and 182.0 ps on the sign-off's, and clock arrivals within
2 ps. So the flow's numbers were pessimistic by a few ps, not 70.

Fixes in the flow
-----------------

- Extraction runs in OpenROAD's extractor (``flow/extract.tcl``, called by ``load_extraction``),
  as the sign-off's does. Its SPEF equals the sign-off's past the header.
- Stages that extract read the constraints after the SPEF. The port budgets count from clock
  arrivals, and with the constraints read first the reset input path in shift mode read 536.8 ps
  against the sign-off's 514.7 ps. Read after, it was 514.9 ps.
- The slack report covers every path group. Shift-mode setup is bound by the ``set_max_delay``
  paths of the reset inputs (``path_delay``), which the per-clock report left out.
- ``constraints/dre_top_func.sdc`` holds ``scan_en`` at 0 as signed off and handed off. The
  placement and repair stages release it explicitly (``release_scan_enable``), which keeps the
  hold repair of the scan paths as before. The func report then has no ``SE`` endpoints, and
  clk_core shows 24,153 endpoints in place of 35,978.

Offsets
-------

With the flow agreeing with the sign-off, both offsets stayed more than 5 ps from the plan. The tree
stage estimates them on placement wires, and routing moved them 4.3 ps (channel 0) and 6.8 ps
(channel 1) later. Two aims were tried:

- Aim -105.5 ps, with delay buffers to trim. The tree stage moved the three taps later (the channel
  mean rose from 274.8 to 294.2 ps), and one delay buffer next to the pin then added 25 ps or more.
  The offsets landed at -93.5 and -91.1 ps and setup fell to +146.3 ps. Not taken.
- Aim -105.5 ps, with the buffer next to each pin sized to land closest (``offset_trim_buffers``).
  Channel 0 took a BUFx16f and channel 1 a BUFx12f, 0.6 and 1.2 ps from the aim on placement
  wires, and the routed offsets came to -102.3 and -100.9 ps. Taken.

Flow against sign-off
---------------------

On the layout of this run (the flow's final reports and ECO stage against the sign-off command's
report of the same layout, build ``full1``; shift has only scan_clk and the reset paths):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before (run 007)
     - Sign-off (run 007)
     - Flow now
     - Sign-off now
   * - setup WNS, func SS
     - +175.9 ps
     - +182.1 ps
     - +168.9 ps
     - +168.9 ps
   * - setup WNS, func FF
     - 
     - 
     - +539.6 ps
     - +533.7 ps
   * - setup WNS, shift SS
     - +5,897 ps (reset paths left out)
     - +517.0 ps
     - +509.3 ps
     - +508.1 ps
   * - hold WNS, func SS / FF
     - / +18.1 ps
     - / +17.4 ps
     - +26.4 / +16.4 ps
     - +25.6 / +16.4 ps
   * - hold WNS, shift SS / FF
     - / +18.2 ps
     - / +16.8 ps
     - +20.4 / +16.3 ps
     - +19.9 / +15.7 ps
   * - clk_core mean arrival, SS / FF
     - 
     - 263.9 ps /
     - 265.7 / 170.7 ps
     - 266.1 / 170.8 ps
   * - q_read offset ch0 / ch1, SS
     - -75.2 / -69.1 ps (own check)
     - -94.6 / -89.8 ps
     - -102.3 / -100.9 ps
     - -102.3 / -100.9 ps
   * - q_read offset ch0 / ch1, FF
     - 
     - 
     - -61.2 / -61.0 ps
     - -61.2 / -61.0 ps

Everything agrees within 1.2 ps but func setup at FF (5.9 ps), which is no WNS. There the worst path
runs from ``m_axis_tready`` into the mismatch register file: the flow times both corners in one
session, where the port's driving cell resolves to the slow library, so its edge at FF is slower
than the sign-off's, which loads one corner a session. The sign-off's offsets are the own check on
the sign-off's SPEF of each corner.

ECO stage
---------

``flow/eco.tcl`` runs between detailed routing and fill. On this layout it found nothing to repair:

.. code-block:: text

   ECO: before, func mode: worst setup 168.9 ps (SS clk_core), worst hold 16.4 ps (FF pclk), 0 failing endpoints, 0 limit violators
   ECO: before, shift mode: worst setup 509.3 ps (SS path_delay), worst hold 16.3 ps (FF scan_clk), 0 failing endpoints, 0 limit violators
   ECO: nothing to repair

``make eco-bad`` takes the routed database with the hold buffers of the eight worst hold endpoints
at FF removed (16 buffers, hold down to -12.4 ps at the register files' ``wd_in`` pins in both
modes). The ECO inserted 123 hold buffers, resized 3, moved 2 cells by a site, rerouted 251 nets
with 0 router markers and ended with no miss (hold +20.1 ps func, +18.0 ps shift). Without
``-hold_missed_only`` the same misses took 1,204 buffers, so the stage pads only the ends that miss.

Dense patch in the picture
--------------------------

The routed picture (``008_routed.png``, as ``005_routed.png``) draws clock nets only. The dense patch
about 40 um east and 44 um north of the southwest corner is the APB register bank ``u_regs``. Of
the 1,586 cells in the 20 by 20 um box around it, 970 belong to ``u_regs``: its staging slices
``g_slice[0]`` to ``g_slice[12]`` and the roots and leaves of the small pclk trees behind its clock
gates (roots ``clkbuf_0_u_regs__0718_`` to ``__0732_``, 83 of its 109 clock buffers). Each gated bank
gets a tree of its own, so many short clock wires meet there. ``u_regs`` (4,673 cells, 1,433 flops,
37 clock gates) spans 33 to 51 um east and 7 to 87 um north, beside the APB pins (44 to 95 um north
on the west edge), and is drawn south towards the mismatch unit (mean 37 um north) and channel 1,
whose status and counters it snapshots. That follows the data flow from the APB pins through the
registers to the clk_core side of the link at ``u_link_p`` (29, 53 um).

Not run
-------

The SPEF comparison of the router's extractor was made on the layout of run 007 only. Func TT is
not in the flow's reports.
