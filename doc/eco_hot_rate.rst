ECO 1: quarter refresh rate
===========================

Release 1.1 adds ``CONTROL.hot_rate``, which selects ``T_REFI`` / 4 as the refresh interval while
the die is hot (JEDEC LPDDR4, mode register 4: 0.25x tREFI for the hottest range). Release 1.0 is
with chip integration, so the change is made as a functional ECO on its routed database. The RTL,
testbench and scripts of release 1.0 stay as they are and ``make finish`` still rebuilds its
database. The RTL, reference model and testbench changes are patches in ``eco/``, which ``make``
applies to a copy in ``build/eco1/src``.

RTL change
----------

- ``dre_regs``: ``control`` grows to three bits, written from ``pwdata[2:0]`` and read back as
  bits 2:0. ``ID`` reads version 2.
- ``dre_regs_core``: ``u_sync_hot`` grows to four bits, and its fourth output is ``hot_rate``.
- ``dre_refresh``: the interval is ``T_REFI``, ``T_REFI`` / 2 when hot, or ``T_REFI`` / 4 when
  hot with ``hot_rate`` set.
- ``dre_channel`` and ``dre_top`` carry ``hot_rate`` from the register block to both channels.

Synthesis of the patched RTL with the release script adds three flops (``u_regs.control[2]``,
``u_sync_hot.stage[3]`` and ``u_sync_hot.q[3]``) and keeps every other register name.

Netlist change
--------------

The change is written by hand in ``eco/hot_rate.tcl``. It finds every cell and net that it uses by
query on the release database and names the new cells by their function.

In the release netlist, synthesis has put the interval logic once at the top level, shared by both
channels. For every bit it takes ``T_REFI`` and ``hot`` and gives ``T_REFI`` or ``T_REFI`` / 2. We
do not rebuild that logic. Its ``T_REFI`` inputs are moved behind a rate select, which passes
``T_REFI`` / 2 when the die is hot and ``hot_rate`` is set, so the logic's own halving then gives
``T_REFI`` / 4. When the die is not hot the select passes ``T_REFI`` unchanged.

.. list-table::
   :header-rows: 1

   * - Function
     - New cells
     - Count
   * - ``CONTROL`` bit 2 on pclk: the flop, on ``control[1]``'s clock gate, write enable and reset,
       its level and its load multiplexer
     - SDFHx1, INVx1, AO32x1
     - 3
   * - read-back of bit 2 on a read of ``CONTROL``
     - AND4x1, OR2x2
     - 2
   * - ``ID`` version 2: a decode of address 0 from the address inputs, bit 4 cleared and bit 5 set
     - OR4x1 (3), INVx1, AND2x2, AO21x1
     - 6
   * - synchronizer of bit 2 into clk_core, stitched into the chain after ``u_sync_hot.q[2]``
     - SDFHx1 (2), INVx1
     - 3
   * - quarter select (hot and ``hot_rate``) in both polarities
     - NOR2x1, OR2x2
     - 2
   * - rate select for ``T_REFI`` bits 0 to 14, and bit 15 in both polarities
     - AO22x1 (15), NOR2x1, OR2x2
     - 17
   * - total
     -
     - 33

The new flops are scan flops. ``control[2]`` goes into the pclk chain right after ``control[1]``,
and the two synchronizer flops into the clk_core chain right after ``u_sync_hot.q[2]``, so every
chain keeps its ports and two chains grow by one and two flops.

Each new flop starts on the place of the flop that it follows, and each gate at the middle of the
cells that it connects to. The detailed placer then moves only the new cells, into the nearest free
sites; every release cell is locked. The changed nets lose their wires and are routed again
globally and in detail. The release flow's timing ECO stage then repairs both modes at SS and FF,
and its finish stage adds fill and writes the GDS.

Estimate and targets
--------------------

We expect 33 new logic cells and up to 10 buffers from the timing repair (hold on the new scan
links in shift mode, and a buffer on the quarter select's fanout of 31). The nets to route are the
33 new ones, about 36 release nets that gain or lose a pin (the 16 ``T_REFI`` flop outputs, ``hot``,
the read data inputs, the decodes, clock leaves and scan enables that gain a load, and the scan
links), and about 20 for the repair buffers: about 89 in all. With a margin of one half the targets
of the ECO's sign-off are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 65
   * - ``cells_removed``
     - at most 5 (none planned; room for buffers that the timing repair may take out)
   * - ``nets_rerouted``
     - at most 135

These targets are fixed in ``signoff/dre_top_eco1.toml`` before the first ECO run and are not moved
after it.

Outcome
-------

Run 010 added 35 cells: the 33 of the table and two buffers that keep hold on the ``ID`` decode in
shift mode, which the first version missed by 10.3 ps at SS. With them the release's timing ECO
stage found nothing to repair. No cell was removed, resized or moved, and the sign-off counts 89
rerouted nets. Every target above is met (run 011).
