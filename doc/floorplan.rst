Floorplan
=========

The block is a rectangle 1.5 times as high as it is wide, with the DFI on the long east edge and
the host streams and APB on the long west edge. All sizes below are derived by
``flow/floorplan.tcl`` from the synthesized netlist, which it reads by query, so they follow the
RTL at every run. The figures are those of the first full synthesis (RANKS = 2): 51,092 cells, 12,812 flops and
9,799 um2 with the macros, of which the two channels take 42% of the cells each.

Outline
-------

The cell area counts every flop at the area of the scan flop that replaces it after the
floorplan (SDFHx1, 0.3645 um2), since the swap comes before placement. Macros count at their LEF
size. The core less the keep-out must hold both at 53% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, flops at scan area
     - 8,265 um2
   * - flops
     - 12,805
   * - macros (seven)
     - 2,537 um2
   * - needed core less keep-out at 53%
     - 20,381 um2
   * - die (0.54 n by 0.81 n um, n = 224)
     - 120.96 x 181.44 um
   * - core (1.08 um margin on every side)
     - 118.80 x 179.28 um (21,298 um2)
   * - core less keep-out
     - 20,462 um2 (the keep-out takes 28.92 x 28.92 um of the core)
   * - utilization without the keep-out
     - 52.8% (54.5% after scan swap, port buffers and repair)

The die steps in units of 0.54 um by 0.81 um, which keeps the ratio at exactly 1.5 and puts both
edges on the site (0.054 um) and row (0.27 um) grid. The smallest step that reaches the target is
taken, so the utilization lands just under 53%. The margin of 1.08 um (four rows, twenty sites)
leaves room for the pins outside the rails.

Keep-out
--------

The thermal and process monitor takes 30 x 30 um at the southeast corner of the die. Because tap
and endcap insertion ignores placement blockages, the rows are cut at the keep-out's west edge
before taps and endcaps go in. The rows beside it then end in endcaps on its west side, and the
rows above it run to the east core edge over its north side. The keep-out also carries a hard
placement blockage and routing blockages on M1 to M4. The M1 and M2 rails follow the cut rows and
stop at its edge, and no M3 or M4 grid shape is drawn, so only M5 and higher straps cross it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
   * - east
     - ``dfi0_*`` (top), ``clk_core``, ``dfi1_*``, all from 35 um up (5 um above the keep-out)
     - M4
   * - west
     - ``s_axis_*``, ``clk_fab``, ``fab_rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``m_axis_*``
       (top to bottom)
     - M4
   * - north
     - ``scan_in*``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``core_rst_n``, ``scan_out*``
     - M5
   * - south
     - ``tmon_hot``, 2 um west of the keep-out
     - M5

The 327 east pins share the 145 um above the keep-out at a pitch of 0.44 um, well above the M4
track pitch of 0.048 um. Each group is spread evenly over its stretch of the edge.

Macros
------

Every macro has all of its pins on its west edge on M4, so each is mirrored (MY) to face its pins
east, towards its logic. Each sits either flush with a core edge or 16.2 um from it, so that the
rows between the macro's 2 um halo and the edge stay at least 14 um long and keep their taps.
Macros that stack in the west column leave exactly two halos (4 um) between them, so no short row
is left there.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Place
   * - fakeregfile_128x64
     - ``u_ch0/u_queue/u_rf``
     - west column, flush with the north edge
   * - fakeregfile_64x64
     - ``u_ingest/u_rf_hi``, ``u_ingest/u_rf_lo``
     - west column, stacked under the channel 0 queue
   * - fakeregfile_32x46
     - ``u_mismatch/u_rf``
     - west column, over the channel 1 queue
   * - fakeregfile_128x64
     - ``u_ch1/u_queue/u_rf``
     - west column, flush with the south edge
   * - fakeram_256x64
     - ``u_ch0/u_pattern/u_sram``, ``u_ch1/u_pattern/u_sram``
     - mid-width, flush with the north (channel 0) and south (channel 1) edges

The west column stands 16.2 um from the west edge, which leaves a strip of rows for the port
buffers beside the stream and APB pins. Left alone, global placement fills that strip with FIFO,
queue and mismatch logic, on the side away from the macros' pins. The strip therefore carries a
partial blockage (10% density) while the cells spread, which is taken off again before
legalization, since taps and endcaps lie under it. Only the write data of the ingest FIFO, which
comes straight from the ``s_axis_tdata`` pins, still crosses its macros (above M4). Across each channel band the queue macro is followed
by the trackers and scheduler, then the pattern macro, then the data path and the DFI registers
beside the east pins. The ingest macros sit in the upper half, near ``s_axis``, and the mismatch
macro in the lower half, near ``m_axis``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 5.4
   * - M5 over each macro
     - vertical straps on the macro's M4 supply pins, to 1 um past the macro
     - 0.312
     - 1.08
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps, one pair on the centre line of the west macro column
     - 0.544
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
   * - M9
     - vertical straps, the block's supply pins
     - 1.6
     - 10.8

Each layer joins the next where they cross. The V6 cuts between M6 and M7 stand 0.078 um apart and
the V8 cuts between M8 and M9 0.114 um apart, to keep the deck's via spacing; a first grid without
M7 stacked vias from M5 to M8 and broke it. The macros draw their current through M5, so the dense
straps over them and the M7 pair over the west column took the worst drop from 2.55% to 1.34%
(run 005). Signals route on M2 to M7. The static drop at the slow corner must stay within 12.6 mV
(2% of 0.63 V), with 3 mW counted for each 256x64 macro and 2 mW for each other macro.

Scan
----

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the same drive and
threshold, which stores the same value and gives it on QN while SE is low. DFFHQx4 is kept out of
synthesis because it has no scan twin. The two flops of each reset synchronizer keep their plain
cells and stay off the chains, since ``scan_mode`` holds their outputs inactive. After global
placement the flops are sorted by capture clock and offset group (``head`` for the head command
registers), and the 16 chains are shared out among these groups by flop count. Each group is
cut into vertical strips of equal count, one chain a strip, which runs down the west half of
the strip and back up the east half, so that both ends lie near the scan ports on the north edge.
The first stage of a synchronizer is always chained just ahead of the flop that it feeds, so no
chain ends on it and its output reaches no other flop. ``scan_en`` gets its buffer tree in the
repair before detailed placement.
