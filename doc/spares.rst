Spare cells
===========

From release 1.4 the LPDDR4X-4266 grade carries 45 groups of spare cells, so that its next change
can be made with metal and via edits only. ASAP7 has no gate-array cells for late changes, and
without spares any change after masks needs every layer again. Releases 1.0 and 1.1 (the 3200
grade) have no spares, and their layouts are unchanged.

The groups go in once the clock trees are built, in the grade's flow stage ``spares``
(``flow/spares.tcl``, between the tree and repair), with every placed cell locked. Kit, count and
places are settings of the grade (``grade/settings_4266.tcl``, section SPARE CELLS). The figures
below are those of run 021.

Placed before the tree, in a first layout of run 021, the spares took sites that the tree builder
would have used, and its trees came out different: the clk_core insertion rose from 301.5 to
326.6 ps and the DFI registers arrived 25 ps after the rest. Placed after it, the trees, the
``q_read`` offsets and the DFI register spread are release 1.3's, and so are the clock arrivals
that the integration notes give.

Kit of one group
----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``flop``
     - SDFHx1 (RVT)
     - 2
     - a register, with its scan multiplexer as a load enable
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - decodes and enables
   * - ``inv``, ``invx2``
     - INVx1, INVx2
     - 2, 1
     - polarity, select inverses, a stronger driver
   * - ``aoi21``, ``aoi22``, ``oai21``, ``oai22``
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - 1 each
     - small sums of products
   * - ``mux``
     - AO22x1
     - 2
     - 2:1 select, with an inverter for the select
   * - ``xor2``
     - XOR2x1
     - 1
     - compare and parity
   * - ``buf``, ``bufx4``
     - BUFx2, BUFx4
     - 1 each
     - hold repair and long wires, as the flow's hold repair uses them
   * - ``delay``
     - HB1xp67
     - 2
     - hold repair where one buffer is not enough
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 3, 1
     - the group's own constants

Every cell is RVT. The threshold flavour is set by implant layers, so a metal-only change cannot
change it, and RVT is what 94% of the grade's logic uses (release 1.3's routed grade: 58,342 RVT,
1,176 LVT and 2,311 SLVT cells of 61,829, the SLVT ones in the clock trees and timing repair). A fix
that needs SLVT speed is not a metal-only change.

The kit follows the grade's own cell mix and the one functional change made so far. Release 1.1's
ECO (``doc/eco_hot_rate.rst``) added 35 cells: three scan flops on two clocks, about 30 gates of
which 15 were AO22 selects in front of the refresh interval, and two hold buffers. The library has
no 2:1 multiplexer cell, and synthesis builds the design's selects from AO22 and AO32, so the kit's
multiplexer is an AO22 with one of the group's inverters on the select. The flops are SDFHx1, the
design's scan flop (12,477 of its 12,788 flops), so that a new register times like its neighbours.
A spare flop is in no chain, so its own D/SI multiplexer can hold a value: QN inverted back to D,
new data on SI and the enable on SE.

A clock gate is not in the kit. A gate added by metal edits sits on a leaf of a balanced tree that
was built without it, and its clock-to-output delay (tens of ps at SS) lands on the gated flops
alone, against a shift-mode hold margin of 8.9 ps and a clk_core skew bar of 40 ps. A load enable
through the flop's scan multiplexer or an AO22 costs no clock skew.

Count
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - groups
     - 45 (31 logic groups, 14 port groups)
   * - cells in one group
     - 24 (20 gates and flops, 4 tie cells)
   * - spare cells
     - 1,080 (900 gates and flops, 180 tie cells)
   * - spare cell area
     - 119.4 um2
   * - share of the routed grade's 62,919 cells with logic
     - 1.72%

A change the size of release 1.1's takes the flops of two groups and the gates of four or five
near its logic, and the 45 groups leave room for several such changes over the die.

Places
------

Port groups sit 6 um inside the core opposite the centre of their ports, one for every 40 um or
part of it that the ports run along: two for APB, three for the input stream, two for the event
stream, two for each DFI channel and three along the north edge (scan and ``core_rst_n``).

The 31 logic groups are placed by weighted k-means over the placed logic cells, binned at 2 um, with the
port groups as fixed centres, so that no logic group is spent beside them. Control logic counts
three times, so that groups lie closer together there: the register block, the schedulers, the
bank and rank trackers, refresh and the reset links (``u_regs*``, ``u_ch*.u_sched*``,
``u_ch*.u_banks*``, ``u_ch*.u_ranks*``, ``u_ch*.u_refresh*``, ``u_rst*``, ``u_link*``). Each centre
is kept 3 um clear of every macro's halo and of the keep-out, and detailed placement then puts the
group's cells on free sites next to it. Detailed placement moved no spare more than 5.6 um from
where the stage first put it (``reports/7_spares.txt``).

The reach is the Manhattan distance from a logic cell to the nearest group centre. The plan bounds
it at 30 um: a connection to a spare 30 um away and back adds 60 um of wire, about 10 fF, and by
the platform's wire values (32 ohm and 0.17 fF per um) about 10 ps at SS, which the worst setup
path of every clk_core class can take except where it is already within 10 ps of the clock.

.. list-table::
   :header-rows: 1

   * - Cells
     - Worst reach
   * - every logic cell
     - 27.9 um (``hold8420``, a hold buffer above the keep-out, nearest group 09)
   * - clk_core flops
     - 27.8 um
   * - clk_fab flops
     - 19.1 um
   * - pclk flops
     - 14.2 um

The figures are those of ``make g4266-check-spares`` on the routed layout of run 021. Every logic
cell of each of the three clock domains has a group within the plan's 30 um, and no cell lies
beyond it. The worst reach is beside the keep-out, which holds no group.

Connection
----------

- Each input of a spare gate or flop, CLK, D, SI and SE included, is on one of its group's three
  TIELO nets (16 inputs on each, under the fan-out limit of 24). The TIEHI output is left open, as
  a constant 1 for a later change.
- Outputs are open.
- Spare gates, tie cells and tie nets are ``dont_touch``. Spare flops are not, since the tree
  builder stops on a ``dont_touch`` flop. Their clock pins are tied, so they are sinks of no tree
  and members of no scan chain.
- Names are ``spare_g<NN>_<kind>_<I>`` (``spare_g07_mux_1``) and the tie nets
  ``spare_g<NN>_lo<I>``, so that a change finds them by query.

``make g4266-check-spares`` checks the routed layout against the plan: every planned spare is
placed with its master, each input is on its own group's tie net, no output drives a load, no spare
lies in the keep-out or a macro's halo, and the reach holds for every logic cell and for the flops
of each clock domain. It fails on a copy that lost one group and one tie connection (``make
g4266-check-spares-bad``, part of ``make own-checks-bad``), and CI runs both on the placed
database. The hold-buffer and SLVT checks leave cells with the spare prefix out, so that spare
buffers and delay cells do not count as hold buffers and the spares do not dilute the SLVT share.

Once a metal-only change takes spares, the check also reads the change's map (``SPARE_MAP``,
``eco/stop_on_mismatch_map.txt`` for release 1.5), which gives cell, pin, net and function for each
pin that the change connects. A spare that the map names is taken. Its listed pins, and the design
pins that the map moves, must be on exactly the listed nets, and its other pins stay tied or open. A
taken flop is clocked from its leaf but stays off the chains, so its SE must not come from
``scan_en`` and its output must reach no scan input. Every other spare is free and is checked as
before. The log adds the taken spares by kind, the free spares by group and kind, and the reach of
the groups that keep a free gate or flop next to that of all groups, which alone is held to 30 um.
An unparsed map line stops the check, and a cell or pin that the layout lacks is a miss. ``make
eco2-check-spares`` runs it on the changed layout, and ``make eco2-check-spares-bad`` on a copy with
one taken pin left open and one free spare input on a signal net, which must fail. The hold-buffer
check counts a spare buffer or delay cell that the map takes for hold as a hold buffer.

Effect
------

Figures of the grade's sign-off on run 021's layout, against release 1.3's (run 020), and of
``make g4266-crowding``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - placed cells (sign-off)
     - 61,829
     - 62,912 (1,080 spares, 3 more from repair)
   * - standard-cell area
     - 9,180.7 um2
     - 9,300.0 um2
   * - utilization at the floorplan (own check)
     - 52.85%
     - 52.85%
   * - utilization of the routed core (sign-off)
     - 55.56%
     - 56.12%
   * - leakage at the power corner
     - 1.258 mW
     - 1.259 mW
   * - total power on the workload
     - 65.250 mW
     - 65.251 mW
   * - density of channel 0's issue loop, routed
     - 63.6%
     - 64.6% (spares 0.99%)
   * - density of channel 1's issue loop, routed
     - 61.5%
     - 62.3% (spares 0.84%)
   * - density at the DFI port registers, routed
     - 62.4%
     - 63.0% (spares 0.56%)

The spares go in after global and detailed placement and after the clock trees, so the
floorplan's utilization, every placed position and the trees are release 1.3's: the grade's
``6_detail_place`` and ``7_cts`` databases are byte for byte those of release 1.3's commit. The
density boxes hold the middle 90% of each region's cells (the scheduler, bank and rank trackers of a
channel; the 32 DFI command port registers), and the density there rose by the spares' own area
and by no more than 0.1% besides. Repair and routing then differ only where the spares took free
sites: the worst path of each clk_core class moved by at most 15 ps after routing, both ways
(``doc/grade_4266.rst``), and the sign-off's setup slack fell from 73.9 to 72.7 ps while its hold
slack rose from 8.9 to 13.1 ps. The spares' leakage is about 1 uW, since none is SLVT or LVT and
their inputs are held at 0.

First use
---------

Release 1.5 took 11 spares for ``CONTROL.stop_on_mismatch`` (``doc/eco_stop_on_mismatch.rst``): three
flops and eight gates in groups g16, g19 and g30, each within 12 um of the register that it serves
(``CONTROL`` and the read multiplexer, the ``stop`` register, ``apb_prdata[4]``); the two
``event_held`` flops lie 29 um from g19. The kit
served it without a missing kind. Two groups gave five cells each, g19 both its flops, and no
group had to lend a gate to another part of the change. The 1,069 free spares reach every logic
cell within the same 27.94 um, since each group keeps free gates. A second change near the
register block would find g19 without a flop, and g16 without its AOI22 and OAI21, but g38 and
g40 within 20 um with full kits.
