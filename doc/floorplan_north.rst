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
  the scan ports. Its centre line fixes the M7 lattice (below).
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
against +14.7 ps on the grade's placement (run 015). The worst path of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative, run 025
     - Grade, run 015
   * - issue loop (trackers, ranks and scheduler into the trackers)
     - +106.2 ps, ``u_ch0.u_sched.second_valid`` to ``u_ch0.u_banks.act_ready[1]``
     - +55.4 ps (into the trackers)
   * - head register in / out
     - +99.3 / +65.0 ps
     - +82.9 / +57.6 ps
   * - queue read, without offset (to any register / to the head register)
     - +133.7 / +298.5 ps
     - +135.7 ps / not named
   * - paths into the queue macros' read pins
     - +386.7 ps
     - +384.8 ps
   * - DFI outputs / inputs
     - +228.1 / +223.7 ps
     - +213.1 / +255.1 ps
   * - ingest to both queues (unpacker and ingest into the queue)
     - +198.9 ps, ``u_unpack.g_channel[0].valid`` to ``u_ch0.u_queue.queue_level[7]``
     - not named
   * - unpack
     - +69.1 ps
     - +27.5 ps
   * - compare to the mismatch FIFO
     - +356.3 ps, ``u_ch0.u_compare.event_valid`` to ``u_mismatch.waiting_event[0][23]``
     - not named
   * - limits to trackers
     - +113.8 ps
     - not named
   * - stop to the schedulers
     - +701.7 ps
     - not named
   * - compare (the worst class)
     - -2.2 ps, ``u_ch1.u_pattern.expected_head[4]`` to ``u_ch1.u_compare.checked_lanes[3]``
     - +14.7 ps
   * - scan (shift mode, ``scan_clk``)
     - +5,847.7 ps setup
     - about the same

The compare class binds in both layouts: a wide equality from the expected-data FIFO, which the
repair after the tree mends. The compare-to-mismatch path, which the plan budgeted at about 400 ps
of 880 for channel 1's 200 um, has 356 ps of slack at placement with channel 0's compare the worst,
so the registered path across the die is not near binding. No class needs a change of floorplan,
pins, Vt or RTL.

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
