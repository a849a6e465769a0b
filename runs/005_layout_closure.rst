Layout items of the first sign-off
==================================

The flow ran again from synthesis (``make finish``), since the register block and the assertions
had changed, with the fixes below. We ran the sign-off's slack, electrical, clocks, ir and drc
checks (``--only``, into ``build/signoff/quick``) between layouts and the whole sign-off on the
last one. The RTL changed once more during the work (Start keeps the counters after a core
reset), and the last layout was built from it: 51,139 cells and 12,812 flops, with the floorplan
as before (120.96 x 181.44 um, 52.9% without the keep-out).

Shift-mode hold
---------------

The dont_touch on the scan_clk branch and delay buffers, written after the first sign-off, kept
the three trees lined up from the scan_clk pin, but shift hold still failed:

.. code-block:: text

   fail hold/shift/SS: -0.099184 ns (at least 0), u_ingest.write_count[4]$_DFFE_PP_/QN to
        u_ingest.write_gray[6]$_DFFE_PP_/SI; 17 of 26121 endpoints miss, by 1.168 ns in all
   fail output_hold/shift/FF: -0.040627 ns (at least 0), u_mismatch.out_event[19]$_DFFE_PP_/QN to
        m_axis_tdata[19]; 49 of 270 endpoints miss, by 1.741 ns in all

The launch side of these paths came through ``clone_7_u_clkmux_fab_u_select``. The tree builder
had made ten copies of the clk_fab clock mux, and each copy took scan_clk from the net ahead of
the branch and delay buffers, so half of the clk_fab registers were clocked about 200 ps before
the other half in shift mode. The clk_fab and pclk trees are now built with ``-no_gate_clones``,
and at the tree stage clk_fab's 186 registers sit within 4 ps of each other behind the one mux.

The rest were paths that the flow never repaired, because it read only the functional
constraints: scan inputs and functional inputs against the mean scan_clk arrival, and the
synchronizers between the trees. The repair and global-route stages now repair hold in shift
mode as well, after the functional repair, at three quarters of the functional hold margin.
On the last layout that added 808 and 139 hold buffers. At the full margin the repair stage
alone added 3,214. The worst shift hold at the sign-off is now +16.8 ps at FF, from
``s_axis_tdata[8]`` into the write data of an ingest macro.

Clock-pin slew
--------------

All 113 clock pins over 60 ps at TT lay on three leaf nets
(``clknet_leaf_2``, ``_16`` and ``_101`` of the south band), each of which also drove a macro
clock pin that the tree stage had hung on the nearest leaf after the tree was built. One clk_fab
leaf drove both ingest macros, 39 and 71 um away. The other leaves reached 59.4 ps at TT, too
close to the limit.

Each macro clock pin now gets a leaf buffer of its own, of the same cell as its nearest leaf,
placed beside that leaf and fed from its net. The tree also aims at 30 ps at the registers
(``clock_leaf_slew``) instead of the libraries' 37.5 ps.

The tighter tree left the DFI tap 10 ps early, and the balance step then put a BUFx2 behind the
tap, where it drove the top of the DFI tree. The tap moved 97 ps later, and the other taps were
delayed after it to a clk_core maximum of 358.6 ps, over the 350 ps limit. The delay buffers now
go ahead of the taps, beside them, where each adds about 15 ps. On the last netlist the taps
started 10.6 ps apart, and a buffer ahead of every early tap made them leapfrog each other for
16 rounds, to a clk_core maximum of 351.8 ps. The step now delays only the earliest tap, and only
while that narrows the spread. The taps ended 9.8 ps apart, with a clk_core maximum of 281.3 ps
at SS on estimated wires.

Static IR drop
--------------

The drop map of the first sign-off put every worst point on a macro: 13.5 mV (VDD) and
16.1 mV (VSS) at the mismatch FIFO, 8.1 to 8.7 mV at the ingest FIFOs, 5.6 to 6.0 mV at the
queues, and at most 4.7 mV at any cell. Each macro draws its 2 or 3 mW through the core grid's
M5 straps (0.12 um, every 5.4 um), so the narrowest one (fakeregfile_32x46, 6.08 um wide) had
two straps on each rail, each joined to every M4 supply pin by one via of two cuts. The M5 straps
reached M8 only through the stacked vias where they crossed it, every 10.8 um.

We tried the grid on the first layout's database with the sign-off's own drop analysis and the
first run's instance power:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - first layout (M5 to M8 by stacked vias)
     - 2.15
     - 2.55
   * - M7 straps every 10.8 um, no stacked vias
     - 2.54
     - 2.69
   * - the same, with M5 straps of 0.12 um every 1.08 um over the macros
     - 1.85
     - 2.09
   * - M7 pair over the west macro column, macro straps of 0.12 um
     - 1.36
     - 1.63
   * - M7 pair over the column, macro straps of 0.312 um every 1.08 um
     - 1.13
     - 1.34

The last grid was kept. The M7 offset is taken from the placed west-column macros. The macro grid
reaches 1 um beyond each macro, half its halo, because at the full halo its straps took the
vias off the first rail above the mismatch FIFO and below the lower ingest FIFO.

DRC on the grid
---------------

The 11,374 V6.S.1-2-3 markers and the 179 M6.W.2 markers were all in the stacks that joined the
M5 straps to M8. Their V6 arrays stood at a 66 nm pitch (34 nm apart, against 45 nm), and their
M6 landing pads were 0.12 um wide and 1.6 um tall, across M6's direction. M7 straps (0.544 um,
every 10.8 um) now carry the current between M6 and M8. The M6 to M7 vias use a cut pitch of
0.078 um, and the M8 to M9 vias keep 0.114 um. No stack from M5 to M8 remains. The router's M7
tracks lose about 11% under the straps, and routing stayed clean.

Hold margin
-----------

The flow's final timing ran ``extract_parasitics`` without writing and reading back a SPEF, and
the extraction reaches the timer only that way, so its -12.5 ps was not timed on the routed
wires. The finish stage now reads the SPEF for each corner and also reports shift mode. On the
last layout its functional hold reads +18.1 ps, against +17.4 ps at the sign-off's FF corner.

The hold margin went from 10 to 20 ps. At 25 ps the repair stopped at its buffer cap (5,941
buffers, RSZ-0060) with 8,457 endpoints to mend. A few endpoints lose 2 to 8 ps between the
global routes and the extraction, so the sign-off keeps less than the repair's margin.

Clock non-default rule
----------------------

The router drew 5,777 um of the double-width rule at the least width, without its spacing
(DRT-9973). M5 and M6 take only the widths of their tables (0.024, 0.12, 0.216 um and up on M5,
0.032, 0.16 um and up on M6), and a wider wire needs via cuts as long as it is wide, so a double
width does not exist on these layers. The rule is now double spacing at the least width. The
router keeps it except for 1,764 um of taper at the pins, about 0.13 um for each clock pin, and
DRT-9973 is gone.

Equivalence of the routed netlist
---------------------------------

``make equivalence-final`` proves the routed netlist (fill and taps removed) equal to the RTL with
the same job as the placed one. It passed in 12 s. A copy of the routed netlist with one AND2
(``_1884_``) changed to an OR2 gave ``NOT-EQUIVALENT (exit 1)``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off
     - Quick run, first fixes
     - This run
   * - shift hold, SS / TT / FF (ps)
     - -161 / -132 / -118
     - -99 / -88 / -92
     - +48.4 / +30.4 / +16.8
   * - shift output hold, FF (ps)
     - -20.9
     - -40.6
     - +40.4
   * - functional hold, FF (ps)
     - +9.1
     - +10.5
     - +17.4
   * - setup, SS (ps)
     - +242.7
     - +180.0
     - +182.1
   * - clock-pin slew at TT (ps)
     - 65.6 (113 pins over 60)
     - 23.0
     - 22.1
   * - static IR drop, VDD / VSS (%)
     - 2.15 / 2.55
     - 1.13 / 1.34
     - 1.13 / 1.34
   * - DRC markers judged
     - 11,553
     - 0
     - 0
   * - scan_clk port registers from their mean, SS (ps)
     - 194.5
     - 134.0
     - 58.9
   * - clock NDR wire drawn as taper (um)
     - 5,777
     - 1,469
     - 1,764
   * - hold buffers, share of cell area
     - 2.13% at repair
     - 1.88% at repair
     - 4.07% at repair, 4.80% (5,510) routed
   * - clk_core insertion, max at SS, tree stage (ps)
     - 286.4
     - 293.4
     - 281.3

Setup at SS fell from +242.7 to +182.1 ps (``u_unpack.g_channel[0].last_record[24]`` to
``[39]``). The RTL changed between the two runs, and we have not separated its share from that
of the hold buffers and the new tree.

Failed or unchecked
-------------------

The whole sign-off on the last layout passed every check but one:

.. code-block:: text

   error run: runs/signoff.csv has no row for dre_top: run once with --record, and commit it
   SIGNOFF FAIL dre_top (not signed off): 28 passed; failed: record

The run was not repeated with ``--record``. An earlier layout of this run, on the RTL before the
change to Start, also failed the crossing check on the scan chain ends, which the sign-off
configuration has since covered.

- In shift mode the sign-off reads scan_clk's port registers up to 58.9 ps from their mean at
  SS, and the pclk registers behind the clock gates about 40 ps after most clk_fab registers.
  Sign-off allows 500 ps there (5% of 100 MHz), but the project's own port-spread check holds
  every clock to 30 ps and misses at 51.2 ps (28.8 ps at FF). The trees are lined up on their
  mean arrival from the scan_clk pin at the tree stage, on estimated wires, and only to within
  6 ps. Lining them up on their port registers instead was tried on the previous netlist and
  read 48.6 ps in that check, against 40.3 ps before, so it was not kept.
- The project's own offset check reads the ``q_read`` offsets on its own extraction at -75.2
  and -69.1 ps, 24.8 and 30.9 ps short of the plan and outside the 15 ps allowed. The tree
  stage, on estimated wires, had them at -99.0 and -96.5 ps. The branch that feeds them runs
  from the trunk beside the east port to the west macro column, and its routed delay is not
  yet measured back into the tree stage.
- The other own checks passed on the last layout: SLVT 2.26% of cells, clk_core insertion
  217.1 ps and skew 20.9 ps, functional port spread 12.5 ps at most, hold buffers 4.81% of cell
  area, utilization 52.87%, all 16 chains shifted and no unknown control output after reset.
- The deck ran on 50 of the die's 247 windows.
- The drop figures rest on the macro powers of the limits and on typical-only macro views, so
  they are estimates. So are the grid trials, which used the first run's instance power.
- The floorplan document's power grid table still describes the first layout's grid, and the
  plan still names a double-width clock rule.

.. image:: 005_routed.png
   :width: 360
