Floorplan of the north-edge derivative
======================================

Two of the exerciser's four engine sites meet their PHY on the block's north side. The kit's rows
run east to west, so the 4266 grade cannot be turned there, and those sites take a layout of their
own: release 1.6, configuration ``dre_top-4266-north``. It is release 1.5's design, the release
RTL with the ``hot_rate`` and ``stop_on_mismatch`` changes synthesized as RTL (the source that
``make eco2-source`` makes in ``build/eco2/src``), with the same ports, clocks, modes and
constraints, and every target of the 4266 grade at clk_core 0.9375 ns. Only the outline, the
floorplan, the pins and what is built on them are new. Its flow is the release flow, run by
``make north-*`` in ``build/north`` with ``grade/settings_4266.tcl`` and then
``north/settings.tcl``; the macro and pin plans are ``north/floorplan_macros.tcl`` and
``north/floorplan_pins.tcl``, which ``flow/floorplan.tcl`` sources where the release sources
``flow/floorplan_macros.tcl`` and ``flow/floorplan_pins.tcl``. As in the release, every size below
is derived by the scripts from the synthesized netlist, which they read by query. Figures come from
run 025 unless another run is named.

Outline
-------

The die is the grade's turned: 181.44 x 120.96 um, with long north and south edges. The outline
steps in units of 0.81 um by 0.54 um (``outline_step_x`` and ``outline_step_y``), which keeps
1.5:1 on the site (0.054 um) and row (0.27 um) grid. The step count is fixed as a setting
(``outline_steps`` 224, the grade's), and ``flow/floorplan.tcl`` stops with an error if the
netlist no longer fits it at 53%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells, each flop at the scan flop's 0.3645 um2
     - 8,280.6 um2 (12,811 flops)
   * - macros
     - 2,536.6 um2
   * - core less the keep-out
     - 20,462.1 um2
   * - utilization at the floorplan
     - 52.86% (n = 223 would be about 139 um2 short)
   * - die area
     - 21,947 um2 (``die_area_um2`` goal at most 21,947)

Keep-out
--------

The monitor's keep-out is 30 x 30 um at the northeast corner (``keepout_corner`` northeast). As in
the release, the rows that reach it are cut at its west edge before taps and endcaps go in, so
the rows beside it end in endcaps on its west side and the rows under it run to the east core
edge below it. It carries a hard placement blockage and routing blockages on M1 to M4, and the M1
and M2 rails stop at its edge.

Pins
----

Each interface keeps the release's order within its group, turned with the block: what ran down
the east edge from north to south runs along the north edge from west to east, and what ran along
the north edge from west to east runs up the west edge from south to north. So the PHY's pin table
maps one to one. The south edge takes the host interfaces in the order of the design review's
fault N1, ``m_axis_*`` first, so that ``s_axis_*`` is centred near the split between the channel
columns and the ingest lies between the two queue macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span (um)
     - Layer
   * - north
     - ``dfi0_*`` (163), ``clk_core`` at the split, ``dfi1_*`` (163)
     - ``dfi0_*`` 1.74 to 90.40, ``clk_core`` 90.732, ``dfi1_*`` 90.92 to 146.27 (the keep-out
       starts at 151.44)
     - M5
   * - south
     - ``m_axis_*`` (67), ``s_axis_*`` (131), ``clk_fab``, ``fab_rst_n``, ``pclk``, ``presetn``,
       ``apb_*`` (81), west to east
     - 3.37 to 178.04; ``s_axis_*`` centred at 85.16
     - M5
   * - west
     - ``scan_in*``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``core_rst_n``, ``scan_out*``, south
       to north
     - 12.44 to 108.49
     - M4
   * - east
     - ``tmon_hot``, 2 um south of the keep-out
     - 88.96
     - M4

``dfi0_*`` spread over 89.4 um west of the split (``dfi0_span``), ``dfi1_*`` over the 55.7 um from
the split to 5 um west of the keep-out (``pin_clearance``). The north and south pins go on M5
tracks clear of the core grid's M5 straps: about 7% of an even spread would land on a strap's
track, so each pin takes the free track nearest its even place, east of the pin before it
(``north/floorplan_pins.tcl``). Every M5 pin's centre stands at least 0.06 um from the nearest
strap edge (``pin_strap_clearance``; the check measured 0.108 um), so each leaves the edge on its
own track and no wire jogs in the margin. The closest two north pins stand 0.144 um apart, three
M5 tracks.

Macros
------

Every macro has all of its pins on one long edge, its west edge in the LEF, on M4. R0 faces them
west and MY east, each towards its logic. Data flows from the south edge to the north edge, in two
channel columns that meet at the split (``column_split``, 90.72 um): channel 0 in the west half
under ``dfi0_*``, channel 1 in the east half under ``dfi1_*`` and the keep-out.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Place (um, lower left)
     - Orientation, pins face
     - Reason
   * - ``u_mismatch.u_rf.u_macro``
     - 6.08 x 16.8
     - 17.28, 17.28
     - MY, east
     - under ``m_axis_*`` at the southwest; its merge and stream logic east of it
   * - ``u_ch0.u_queue.u_rf.u_macro``
     - 8.36 x 33.6
     - 59.35, 17.28
     - R0, west
     - low in channel 0's column, beside the ingest, facing the head decode and trackers
   * - ``u_ingest.u_rf_lo.u_macro``
     - 8.36 x 28.0
     - 70.15, 17.28
     - MY, east
     - under ``s_axis_*``, facing the unpacker across the channel at the split
   * - ``u_ingest.u_rf_hi.u_macro``
     - 8.36 x 28.0
     - 102.55, 17.28
     - R0, west
     - the same, from the east side of the channel
   * - ``u_ch1.u_queue.u_rf.u_macro``
     - 8.36 x 33.6
     - 113.35, 17.28
     - MY, east
     - low in channel 1's column, beside the ingest, facing its head decode and trackers
   * - ``u_ch0.u_pattern.u_sram.u_macro``
     - 16.72 x 42.0
     - 71.98, 61.68
     - R0, west
     - near the top at the split, facing channel 0's data path and DFI registers
   * - ``u_ch1.u_pattern.u_sram.u_macro``
     - 16.72 x 42.0
     - 92.72, 61.68
     - MY, east
     - back to back with channel 0's, facing channel 1's data path

The derivation (``north/floorplan_macros.tcl``):

* The five FIFO macros stand in one band ``macro_edge_gap`` (16.2 um) above the south core edge.
  That leaves 14 um of rows with their taps between the halo and the edge, for the port buffers
  and stream registers of the 283 south pins, which a macro flush with the edge would cover.
  During global placement a partial blockage (10% density) keeps that strip for them, as the
  release keeps its west strip (``port_strip_edge`` south).
* The mismatch FIFO stands ``macro_edge_gap`` from the west edge too, since the west edge carries
  the scan ports. Its centre line fixes the M7 lattice (below). During global placement a partial
  blockage (10% density) holds the rows behind it, between its west edge and the core edge, so
  that its write data logic is placed east of it, where its pins face (``back_strip_macros``).
* The two ingest macros face each other across a channel at the split, on the nearest lattice
  lines that leave at least 14 um of rows and both halos between them (their centres 74.32 and
  106.72 um; 20 um of rows between the halos). The unpacker, which reads both halves of each beat,
  sits in that channel above ``s_axis_*``.
* Each queue macro takes the next lattice line outwards (63.52 and 117.52 um). Its halo then
  overlaps its ingest macro's (2.44 um between the macros), so no short row is left between
  them, and it faces out into its column, where the head decode and trackers lie.
* The pattern macros stand back to back at the split, two halos apart, ``macro_edge_gap`` under
  the north core edge, so that 14 um of rows above them take the DFI registers, and each faces its
  column's data path. ``clk_core``'s trunk runs down between them.

Between the FIFO band (top at 50.88 um) and the pattern macros (bottom at 61.68 um) the rows run
the full width of the die; west of the queue macro in channel 0 and east of it in channel 1 each
column is free from the south strip to the DFI rows. The floorplan check holds each macro to its
planned side (``macro_faces``) and, once placed, finds the cells on its nets on that side.

Power grid
----------

The grid keeps the release's layers, widths and pitches (``doc/floorplan.rst``, Power grid): M1
and M2 rails, M5 straps of 0.12 um at 5.4 um, dense M5 straps of 0.312 um at 1.08 um over each
macro, M6 at 5.4 um, M7 pairs of 0.544 um at 10.8 um, M8 horizontal and M9 vertical at 10.8 um,
the M9 straps being the block's supply pins. The release centred its M7 lattice on the west macro
column; here it is centred on the mismatch FIFO (``m7_lattice_macros``), whose drop was the
release's worst (1.51%), and the queue and ingest macros sit on its lines, so each of the five
FIFO macros has an M7 pair on its centre line. The pattern macros, 16.72 um wide, have two pairs
over each.

Placement
---------

The floorplan was judged at placement, before the tree: ``make north-classes-placed`` times the
placed design at SS with ideal clocks, scan flops, clock gates, 5% OCV and the clock uncertainty.
Placed func setup is -2.2 ps at the worst endpoint (bar: no worse than -47 ps, 5% of the period),
against +14.7 ps on the grade's placement (run 015, which releases 1.4 and 1.5 keep). The worst path
of each class, the grade's from ``make g4266-classes`` on that placement:

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative, run 025
     - Grade, run 015
   * - issue loop (trackers, ranks and scheduler into the trackers)
     - +106.2 ps, ``u_ch0.u_sched.second_valid`` to ``u_ch0.u_banks.act_ready[1]``
     - +97.7 ps
   * - head register in / out
     - +99.3 / +65.0 ps
     - +82.9 / +57.6 ps
   * - queue read, without offset (to any register / to the head register)
     - +133.7 / +298.5 ps
     - +135.7 / +296.7 ps
   * - paths into the queue macros' read pins
     - +386.7 ps
     - +384.8 ps
   * - DFI outputs / inputs
     - +228.1 / +223.7 ps
     - +213.1 / +255.1 ps
   * - ingest to both queues (unpacker and ingest into the queue)
     - +198.9 ps, ``u_unpack.g_channel[0].valid`` to ``u_ch0.u_queue.queue_level[7]``
     - +253.7 ps
   * - unpack
     - +69.1 ps
     - +27.5 ps
   * - compare to the mismatch FIFO
     - +356.3 ps, ``u_ch0.u_compare.event_valid`` to ``u_mismatch.waiting_event[0][23]``
     - +344.9 ps
   * - channel 1's compare to the mismatch FIFO
     - +410.7 ps
     - +382.5 ps
   * - limits to trackers
     - +113.8 ps
     - +134.6 ps
   * - stop to the schedulers
     - +701.7 ps
     - +701.4 ps
   * - compare (the worst class)
     - -2.2 ps, ``u_ch1.u_pattern.expected_head[4]`` to ``u_ch1.u_compare.checked_lanes[3]``
     - +14.7 ps
   * - scan links (shift mode, ``scan_clk``, before the tree)
     - +5,847.7 ps setup
     - not taken

The compare class binds in both layouts: a wide equality from the expected-data FIFO, which the
repair after the tree mends. The compare-to-mismatch path, which the plan budgeted at about 400 ps
of 880 for channel 1's 200 um, has +410.7 ps of slack at placement from channel 1's compare and
+445.1 ps after routing, so it uses about half the cycle as planned; channel 0's, whose compare
stands nearer the FIFO, is the class's worst at +356.3 ps, and its cause was not traced. No class
needs a change of floorplan, pins, Vt or RTL.

Offsets
-------

The ``q_read`` offset is derived again from the placed paths above: the macro read has +133.7 ps
without offset and the paths into the read pins +386.7 ps, so balancing them would ask for about
-126 ps, over the 120 ps limit. The plan's -100 ps leaves +233.7 and +286.7 ps and stays. The
paths into and out of the head registers are balanced within 35 ps, so no ``head`` group is
made.

Clock tree
----------

``clk_core`` enters at the split on the north edge. Its mux and root buffer stand beside the port,
and three taps hang on the trunk: one for the 300 DFI registers beside the port, and one at the
centroid of each channel column's registers (``clock_bands`` west and east, split at 90.72 um).
``flow/cts.tcl`` is the release's, with the port's edge, the tap places and the two halves taken
from the settings. ``clk_fab`` and ``pclk`` enter on the south edge and are built under
``-max_skew``. The balance loop counts 25 ps of routing lateness on each column tap, as the
grade measured on its bands (run 014); the routed figures are in ``doc/integration.rst``.

Scan
----

The 16 chains are sorted by capture clock and offset group as in the release. With the scan
ports on the west edge (``scan_port_edge`` west), each group is cut into strips that lie east to
west, and each chain runs east along the south half of its strip and back west along the north
half, so that both ends lie near the west edge; chains take their port index from south to north.
The first stage of each synchronizer is chained just ahead of the flop that it feeds.

Spares
------

Spare cells go in after the tree as in release 1.4, with the same kit of 20 cells and 4 ties,
groups placed by the same weighted k-means on this placement, and the port groups on this
layout's edges: 46 groups, 1,104 cells. ``doc/spares.rst`` describes the method.

Against release 1.5
-------------------

Release 1.5 is release 1.4's layout of the 4266 grade with eleven spares taken; every path but the
change's own is release 1.4's, so the class figures of release 1.5 below are those of release
1.4's layout (``make g4266-classes``), and the change's new paths are in
``doc/eco_stop_on_mismatch.rst``. The derivative's figures are from run 025, release 1.5's from
runs 021 and 023 unless named; class slacks are the flow's (placement estimates with ideal clocks,
then the flow's extraction with propagated clocks), the rest the sign-off's or the own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (release 1.6)
     - Release 1.5
   * - worst clk_core path, placed / routed (flow)
     - -2.2 ps (compare) / +102.8 ps (unpack ``last_record``)
     - +14.7 ps (compare) / +60.6 ps (scheduler ``gap_elapsed`` to ``gap_ok``)
   * - issue loop, placed / routed
     - +106.2 / +121.9 ps
     - +97.7 / +121.9 ps
   * - queue read to head register (with ``q_read`` routed), placed / routed
     - +298.5 / +388.0 ps
     - +296.7 / +406.9 ps
   * - DFI outputs, placed / routed
     - +228.1 / +201.6 ps
     - +213.1 / +157.1 ps
   * - DFI inputs, placed / routed
     - +223.7 / +230.5 ps
     - +255.1 / +171.5 ps
   * - ingest to both queues, placed / routed
     - +198.9 / +323.5 ps
     - +253.7 / +231.0 ps
   * - compare to the mismatch FIFO, placed / routed
     - +356.3 / +341.9 ps
     - +344.9 / +434.1 ps
   * - the same from channel 1's compare, placed / routed
     - +410.7 / +445.1 ps
     - +382.5 / +437.3 ps
   * - limits to trackers, placed / routed
     - +113.8 / +162.7 ps
     - +134.6 / +101.3 ps
   * - stop to the schedulers, placed / routed
     - +701.7 / +696.0 ps
     - +701.4 / +695.1 ps (the change's stop path: +609.9 ps)
   * - shift mode at sign-off: setup SS (a reset's bounded path) / hold FF (scan links)
     - +458.7 / +15.9 ps
     - +503.6 / +13.1 ps
   * - func setup SS / hold FF at sign-off
     - +102.9 / +18.1 ps
     - +72.7 / +17.3 ps
   * - clk_core insertion at SS, skew (own checks)
     - 281.7 ps, 26.5 ps
     - 299.3 ps, 23.8 ps
   * - ``q_read`` offsets at SS
     - -100.1 and -100.2 ps
     - -99.9 and -99.9 ps
   * - DFI port registers at SS, min / mean / max; worst from the mean of all (sign-off)
     - 253.4 / 260.5 / 262.3 ps; 18.9 ps (SS)
     - 249.2 / 259.7 / 273.0 ps; 24.6 ps (FF)
   * - wire length; vias
     - 331,229 um; 604,351
     - 332,552 um; 607,266
   * - global routing overflow, first routes / final
     - 1,706 tracks on 1,244 gcell edges / 1 track on 1 edge
     - 1,069 tracks on 700 edges / 5 tracks on 5 edges
   * - router and deck markers
     - 0; 0
     - 0; 0
   * - synthesized cells; placed cells
     - 51,272; 63,144
     - 51,272 (the spares taken aside); 62,912
   * - utilization at the floorplan; of the routed core
     - 52.87%; 56.30%
     - 52.85%; 56.12%
   * - SLVT share; hold buffers (own checks)
     - 3.26%; 4.81%
     - 3.75%; 4.81%
   * - power on the workload; leakage
     - 65.73 mW; 1.270 mW
     - 65.25 mW; 1.259 mW
   * - static IR drop VDD / VSS (both at the mismatch FIFO)
     - 0.97% / 1.28%
     - 1.28% / 1.51%
   * - spares: groups, cells; worst reach of a logic cell
     - 46, 1,104; 24.98 um
     - 45, 1,080; 27.94 um

What moves by more than a few percent, and why:

* Setup at sign-off (+102.9 against +72.7 ps). The grade's worst path, the scheduler's gap compare
  in channel 1, has +138.3 ps here (flow), and the worst is now the unpacker's delta register, a
  local path. The classes that lost slack after routing are the queue macro's inputs (-21 ps), the
  queue read into the head register (-19 ps), the paths into and out of the head registers (-10
  and -8 ps) and the compare-to-mismatch path (-92 ps), which now crosses the die; each keeps over
  100 ps. The run does not trace the scheduler's gain to one cause; each channel's trackers,
  scheduler and queue now lie in a column 90 um wide, where the grade spread them along a band
  121 um wide.
* DFI ports after routing (outputs +201.6 against +157.1 ps, inputs +230.5 against +171.5 ps): the
  DFI registers sit in the 14 um of rows under the north pins, across the whole 145 um of pins,
  and their clock arrives within 9 ps of itself (253.4 to 262.3 ps) against 24 ps in the grade.
* Ingest to the queues (+323.5 against +231.0 ps routed) and compare to the mismatch FIFO (+341.9
  against +434.1 ps): the unpacker now sits between the two ingest macros, with each queue macro
  beside one of them (N1), while the mismatch FIFO is at the far corner from channel 1's compare;
  both keep over a third of the period.
* clk_core insertion (281.7 against 299.3 ps): the trunk from the port to each column tap is about
  95 um, as the grade's was to its far band; the column trees below the taps come out 20 ps
  earlier at the tree stage (253.8 and 254.7 ps against 275.9 and 273.1 ps), with the same buffers
  and about the same register counts. The DFI tap needed two delay buffers against four.
* Global routing's first routes overflow 60% more tracks, in the corridor between the FIFO band and
  the pattern macros and in the unpacker's channel (``runs/025_north_demand.png``); rip-up leaves
  one track, and detailed routing ends without a marker.
* Static IR drop (VSS 1.28% against 1.51%): the mismatch FIFO is the worst macro in both, with an
  M7 pair on its centre line in both. In the release it stands in the west macro column with four
  other macros that draw their current through the same M7 pair; here it stands alone.
* SLVT share (3.26% against 3.75%): repair swapped fewer cells, as setup had more margin after the
  tree (the repair stage's share 2.9% against 3.8%).
* Spares: one more group, since ``dfi0_*`` spans 89 um of the north edge and takes three port
  groups (one for each 40 um) against two on the grade's east edge; the worst reach falls with
  the k-means on this placement.
