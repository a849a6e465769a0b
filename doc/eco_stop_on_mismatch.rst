ECO 2: stop on the first mismatch
=================================

Release 1.5 adds ``CONTROL.stop_on_mismatch`` (bit 3) to the LPDDR4X-4266 grade. While it is set,
the first mismatch event of either channel stops the replay of both, as ``COMMAND.stop`` does, so
a failing part keeps its state for debug (see `Stop on mismatch` in the interface specification).
The grade's masks are taken to be in production with release 1.4, so the change is made in metal
and vias only, on the spare cells that release 1.4 placed (doc/spares.rst). It is the first use of
those spares.

The RTL, model and testbench changes are patches in ``eco/`` that ``make eco2-source`` applies to
the grade's copy in ``build/eco2/src``, after the grade's own patches. Release 1.4's
``make g4266-finish`` and release 1.1's ``make eco1-finish`` are untouched and still give their
released layouts.

RTL change
----------

- ``dre_regs``: ``control`` grows to four bits, written from ``pwdata[3:0]`` and read back as bits
  3:0. ``ID`` reads version 3.
- ``dre_regs_core``: ``u_sync_hot`` grows to five bits, and its fifth output is
  ``stop_on_mismatch``. The stop pulse becomes ``pulse_pending[1] || (stop_on_mismatch &&
  event_held != 0)``. ``event_held`` already registers both channels' ``event_valid`` for the
  ``EVENTS`` counters, so no new event register is needed.

We estimated the logic from the patch before mapping it: three flops (the ``CONTROL`` bit and two
synchronizer stages), a write multiplexer with its reset for the new bit, one term each in the
read multiplexer for bit 3 and for ``ID`` bit 4, and an OR of the two events, gated by the bit and
joined to the Stop pulse: about eight gates. Synthesis of the patched RTL with the release script
adds the three flops (``u_regs.control[3]``, ``u_sync_hot.stage[4]`` and ``u_sync_hot.q[4]``) and
four gates in ``u_regs``, because it folds the terms into its complex gates. The spares have no
complex gates of that kind, so the mapping takes eight.

Cells
-----

The change takes 11 spare cells, all from the release 1.4 kit. No cell is added, removed, moved or
resized. A spare SDFHx1 has only QN and no reset pin, so the reset of the new ``CONTROL`` bit is
done in its data logic, as synthesis does for the other ``CONTROL`` bits.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares taken
     - Kind
   * - ``CONTROL.stop_on_mismatch`` register on pclk. It stores the complement of the bit, so its
       QN gives the bit itself
     - ``spare_g16_flop_0``
     - SDFHx1
   * - its data: the written bit when ``CONTROL`` is written, 0 in reset, else the bit, from the
       nets that feed ``control[0]`` to ``control[2]`` (write select ``u_regs._1468_`` and its
       complement ``_1470_``, written bit 3 with the reset ``_0855_``)
     - ``spare_g16_aoi22_0``
     - AOI22x1
   * - read data bit 3: ``CONTROL`` selected (``_1467_``) and the bit set, qualified by the read
       turn (``_1029_``) and joined to the read multiplexer's other terms at the input of
       ``u_regs._1878_``
     - ``spare_g16_nand2_0``, ``spare_g16_oai21_0``, ``spare_g16_inv_0``
     - NAND2x1, OAI21x1, INVx1
   * - ``ID`` version 3: read data bit 4 set on a qualified read of ``ID`` (``_1054_``, ``_1029_``)
     - ``spare_g30_oai21_0``
     - OAI21x1
   * - synchronizer into clk_core, two stages joined QN to D with no gate between
     - ``spare_g19_flop_0``, ``spare_g19_flop_1``
     - SDFHx1 (2)
   * - an event of either channel (the QN of ``event_held[0]`` and ``event_held[1]``)
     - ``spare_g19_nand2_0``
     - NAND2x1
   * - stop pulse: the Stop command pulse or an event with the bit set, into the existing NOR2
       (``u_regs.u_core._4880_``) that applies the reset and flush to the ``stop`` register
     - ``spare_g19_inv_0``, ``spare_g19_aoi21_0``
     - INVx1, AOI21x1

The second synchronizer stage holds the complement of the RTL's ``u_sync_hot.q[4]``, since the
stages join QN to D, and the ``CONTROL`` flop holds the complement of ``control[3]``. The
sign-off's ``equiv`` and ``rtl`` pair the three taken flops with the RTL's registers unaided. The
project's proof found no relation for them until its copy of the netlist gave them the registers'
names from ``eco/stop_on_mismatch_registers.txt`` and put an inverter on each side of the two
complement flops (``tools/eqcheck.sh``); it then ends EQUIVALENT.

One release cell loses its last load: ``u_regs._1900_`` (INVx1), which gave read data bit 4. It
stays in place with its output open, since removing it would change a base layer.

The map, ``eco/stop_on_mismatch_map.txt``, lists every pin that the change connects and its net.
The ECO stage reads it, and so does the spare check. A net named ``eco2_*`` is new. The others are
nets of release 1.4's routed database, named as that database names them.

Clocks
------

``CONTROL`` has no clock gate of its own in this design. Its write enable is in the data logic, and
bits 0 and 1 sit on ``clknet_leaf_21__0798_``, a leaf of the ungated pclk tree behind the scan
clock multiplexer (bit 2 sits on the next leaf, ``clknet_leaf_22__0798_``). The new bit goes on
``clknet_leaf_21__0798_`` with bits 0 and 1. The two synchronizer stages go on
``clknet_leaf_9_clknet_0_clk_core_south5655``, an ungated leaf of the clk_core south trunk that
already carries the ``stop`` register and the synchronizer of ``CONTROL`` bit 2.

The table gives each leaf's added load, the mean clock arrival at its release sinks, and the worst
hold slack at the D pins of those sinks, on release 1.4's extraction and on the change's (make
eco2-paths).

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Mode, corner
     - Arrival, 1.4 / 1.5 (ps)
     - Hold at D, 1.4 / 1.5 (ps)
   * - ``clknet_leaf_21__0798_`` (pclk)
     - 8 + 1, wire 11.0 to 18.4 um
     - func SS
     - 179.8 / 181.5
     - 118.4 / 118.4
   * -
     -
     - func FF
     - 113.0 / 113.9
     - 50.6 / 49.8
   * -
     -
     - shift FF
     - 221.2 / 222.1
     - 49.0 / 49.8
   * - ``clknet_leaf_9_clknet_0_clk_core_south5655``
     - 20 + 2, wire 25.5 to 26.6 um
     - func SS
     - 259.8 / 260.6
     - 83.2 / 83.1
   * -
     -
     - func FF
     - 171.6 / 172.1
     - 31.4 / 31.4
   * -
     -
     - shift FF
     - 212.4 / 212.9
     - 31.4 / 31.4

Every other sink of both leaves keeps its hold slack above the grade's worst shift-mode hold of
13.1 ps. The clk_core arrival at the leaf moves by under 1 ps, against the grade's skew of 23.8 ps.

Places
------

The groups come from ``reports/7_spares.txt`` of release 1.4. Group centres and the logic that
each piece of the change joins:

.. list-table::
   :header-rows: 1

   * - Logic joined
     - Groups within 30 um (distance)
     - Groups from 30 to 60 um
   * - ``CONTROL`` bits 0 to 2
     - g16 10.1, g19 10.3, g38 10.6, g40 18.4, g30 22.9, g39 24.1, g44 24.3
     - 17 groups (g00, g01, g05, g06, g14, g15, g18, g20, g21, g24, g26, g27, g29, g32, g33, g36, g43)
   * - read multiplexer of bit 3 (``u_regs._1878_``)
     - g16 6.7, g19 10.3, g38 16.0, g30 18.4, g44 19.2, g40 23.2, g39 24.1, g18 27.2
     - 18 groups
   * - ``apb_prdata[4]``
     - g30 5.4, g19 17.5, g00 18.9, g18 21.4, g01 22.4, g16 26.3, g44 27.8
     - 13 groups
   * - ``stop`` register
     - g19 5.2, g16 12.0, g30 15.5, g38 17.8, g40 21.0, g44 22.6, g18 27.6, g39 29.4
     - 14 groups
   * - ``event_held[0]`` and ``event_held[1]``
     - g15 5.2, g40 14.2, g20 14.2, g38 16.0, g43 18.8, g36 21.9, g19 29.2
     - 11 groups

We took g16 for the pclk logic next to ``CONTROL`` and the read multiplexer, g30 for ``ID`` bit 4,
and g19 for the synchronizer and the stop logic next to the ``stop`` register. The event OR sits in
g19 rather than near ``event_held`` (g15), so that one long wire per event runs to the stop logic
and no second gate is taken. Each group had what its part needs (g16 gives an AOI22, a NAND2, an
OAI21 and an INV; g19 both flops, a NAND2, an INV and its AOI21).

Wire that each net gains, from the routed DEFs of release 1.4 and 1.5 (eco/net_lengths.py, run 023):

.. list-table::
   :header-rows: 1

   * - Net
     - Added (um)
     - Net
     - Added (um)
   * - ``u_regs.u_core._0431_`` (event 0)
     - 44.6
     - ``eco2_control3`` (the bit, pclk)
     - 28.5
   * - ``u_regs.u_core._0432_`` (event 1)
     - 36.6
     - ``u_regs._1029_`` (read turn)
     - 35.1
   * - ``u_regs._1054_`` (``ID`` select)
     - 21.0
     - ``u_regs._1467_``, ``_1468_``, ``_1470_``
     - 13.0 each
   * - ``u_regs._1109_``, ``eco2_read_data3``
     - 9.2, 9.4
     - ``clknet_leaf_21__0798_``
     - 7.4
   * - ``eco2_read_data4``
     - 6.8
     - the rest (17 nets)
     - 33.5 together

In all 256.8 um over 34 nets. The nine tie nets of the three groups each lose a pin and get 0.6 um
shorter at most; ``u_regs._1132_`` loses its only load.

Free spares after the change: 889 of the 900 logic spares, and all 180 tie cells. Group g19 has
no free flop left. Every other group keeps both flops, and every group keeps free gates. The free
spares still reach every logic cell within 27.94 um (the plan's 30 um), as all spares did before
(make eco2-check-spares prints the free spares by group and kind).

.. list-table::
   :header-rows: 1

   * - Group
     - Taken
     - Free of the 20 logic spares (flop, NAND2, NOR2, INV, INVx2, AOI21, AOI22, OAI21, OAI22, AO22, XOR2, BUF, delay)
   * - g16
     - 5
     - 1, 1, 2, 1, 1, 1, 0, 0, 1, 2, 1, 2, 2 (15)
   * - g19
     - 5
     - 0, 1, 2, 1, 1, 0, 1, 1, 1, 2, 1, 2, 2 (15)
   * - g30
     - 1
     - 2, 2, 2, 2, 1, 1, 1, 0, 1, 2, 1, 2, 2 (19)
   * - the other 42 groups
     - 0
     - all 20 each

Timing
------

Every path that the change makes or lengthens, at SS for setup and at SS and FF for hold, on
release 1.4's extraction before any edit and on the change's after it (make eco2-paths). The table
gives func mode; the shift-mode figures are in ``build/eco2/paths`` and the run record. The
estimate, made on the 1.4 figures before the edit, was a rough sum: a new clk_core path has
clock-to-QN, up to three gates and about 30 um of wire inside the 937.5 ps period, and a path that
gains a gate loses about 50 ps. Paths that only gain load were not estimated. Every
hold slack stays above the grade's worst shift-mode hold of 13.1 ps; the lowest among these paths
is 18.7 ps at FF, between the two synchronizer stages.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.4 setup / hold SS / hold FF (ps)
     - Estimate setup (ps)
     - 1.5 setup / hold SS / hold FF (ps)
   * - ``event_held[0]`` to the counters, more load
     - 397.9 / 66.3 / 22.7
     - not estimated
     - 304.4 / 113.4 / 46.5
   * - ``event_held[1]`` to the counters, more load
     - 348.3 / 65.6 / 22.3
     - not estimated
     - 265.0 / 107.1 / 42.7
   * - ``event_held`` to ``stop`` through NAND2, AOI21 and the NOR2 (new)
     - none
     - over 500
     - 609.9 / 159.7 / 62.9
   * - synchronizer to ``stop`` (new)
     - none
     - over 500
     - 726.7 / 111.1 / 44.5
   * - Stop pulse (``pulse_pending[1]``) onward
     - 750.1 / 84.8 / 29.6
     - about 700
     - 702.3 / 85.9 / 30.1
   * - every path into ``stop``
     - 378.6 / 87.5 / 36.0
     - unchanged
     - 379.3 / 111.1 / 44.5
   * - ``stop`` to ``running`` of channel 0 and 1
     - 401.9 / 55.5 and 463.6 / 53.3
     - unchanged
     - 402.6 / 55.5 and 463.3 / 53.9
   * - ``CONTROL`` bit 3 onward (new; into the first stage, its own data and read data bit 3)
     - none
     - over 500
     - 760.0 / 126.2 / 52.0
   * - first to second synchronizer stage (new)
     - none
     - over 500
     - 795.4 / 56.8 / 18.7
   * - ``CONTROL`` write select (``_1468_``) onward
     - 3,634.8 / 166.0 / 70.1
     - about 3,580
     - 3,573.8 / 183.4 / 72.1
   * - read data bit 3
     - 3,129.5 / 83.0 / 29.5
     - about 3,080
     - 3,076.5 / 83.1 / 29.6
   * - read data bit 4 (``ID``)
     - 3,064.4 / 185.7 / 77.7
     - about 3,010
     - 3,043.2 / 168.4 / 68.1

The worst setup and hold path of each mode does not move (run 023 gives the sign-off's figures).
The estimate ruled nothing out, so the change went ahead in metal only and the fallback of a
base-layer ECO was not needed.

Trial
-----

Before the whole change was mapped, the ``CONTROL`` register and its data gate
(``spare_g16_flop_0`` and ``spare_g16_aoi22_0``) went through the whole path on a copy of release
1.4's database (make eco2-trial, then make eco2-trial-signoff): connected, routed (9 nets, 0 router
markers), written as DEF and GDS, and run through the sign-off's ``frozen``, ``crossings``,
``equiv`` and ``rtl`` checks.

- ``frozen`` with ``base_layers``: passed, 0 changes, nets_rerouted 9. A spare that takes a
  function keeps its name and place, and the check counts it as no change of a base layer. We
  renamed no cell.
- ``crossings``: passed, since the trial bit reached no clk_core flop yet.
- ``equiv`` and ``rtl``: failed as expected on the three registers that the trial left unchanged
  (``stop``, ``apb_prdata[3]``, ``apb_prdata[4]``), and reported ``u_regs.control[3]``,
  ``stage[4]`` and ``q[4]`` without a partner. The trial flop drove nothing that the checks could
  see yet, so it was not paired.

With the whole map the sign-off paired all three taken flops with the RTL's registers (the
complement in two of them included), and the crossing check asked for one entry, the new bit into
its spare synchronizer. That entry is in ``signoff/dre_top_4266_eco2.toml`` with its reason.

The first whole mapping joined the new read-back terms after the read multiplexer, without the
read turn that qualifies every term of it. The sign-off's ``equiv`` and ``rtl`` failed on
``apb_prdata[3]`` and ``apb_prdata[4]``, and the map was corrected to the present one, which
passes.

Goals
-----

From the map: cells_added, cells_removed, cells_moved and cells_resized at 0, and nets_rerouted at
most 51 (the map's 34 nets and a margin of one half for nets that the router may move aside). They
stand in ``signoff/dre_top_4266_eco2.toml``. They were written there after the first whole ECO run,
which had the read-back fault above and rewired 31 nets, and have not moved since. The sign-off
counted 35 nets rerouted: the map's 34 and one that the router moved aside.

Scan
----

The taken flops are in no scan chain, since stitching a chain in metal changes the chains that the
test program knows. The chain table is unchanged. The test program therefore can neither load nor
capture the three new flops, and loses the stuck-at faults that need them. Counted by hand from the
netlist (no fault simulation was run), these are about 38 faults:

- both pins of each new flop's D and QN (12);
- every pin of ``spare_g16_aoi22_0``, whose output reaches only the new ``CONTROL`` flop (10);
- ``spare_g19_nand2_0`` and the inputs A1 and A2 of ``spare_g19_aoi21_0``, which are seen only
  with the synchronized bit at 1 (10);
- the inputs of ``spare_g16_nand2_0`` and the stuck-at-1 faults of its output and of
  ``spare_g16_oai21_0``'s input A1, which need the new bit at 1 (6).

The Stop pulse path through ``spare_g19_inv_0``, the read-back path from ``_1109_`` and ``_1029_``,
and all of ``ID`` bit 4 stay testable from the chains.

Fallback
--------

Not needed. Had the trial or the estimate ruled out a metal-only change, the change would have been
made as a base-layer ECO on release 1.4, as release 1.1 was made, with ``[frozen]`` keeping
``placement`` and release 1.5 needing every mask.

Derating when hot
-----------------

The JEDEC AC timing derating when hot was judged too large for the spares before this change was
chosen: about 110 to 150 gates, 34 XOR functions and an incrementer in front of the limit
comparators, where the placed slack is only known to be at least about 100 ps. It is left for a
base-layer change. That change would need new cells in the limit logic of both channels (about
150 cells, mostly in the bank and rank timers), a new timing run of every limit path at SS, and
every mask. The spares would serve only its ``CONTROL`` bit and synchronizer.
