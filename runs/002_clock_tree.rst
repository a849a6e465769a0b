Clock tree
==========

Three builds of the tree were tried on the placed design with both corners loaded, the clock
wires estimated on M5 and SLVT buffers from BUFx4 to BUFx12.

Stock tree
----------

The tree builder alone, from the clock mux outputs, with the macro clock pins taken off first.

.. code-block:: text

   [INFO CTS-0901]  Latency 207.4 - 214.7 ps, skew 7.3 ps, largest slew at a register 37.7 ps, wire 13775 um
   clk_core rise: 186.94 min, 225.30 max, 38.37 skew (SS, derated)

This meets the insertion and skew targets, but it gives no trunk and no tap beside the port for
the DFI registers, and the DFI registers are spread over x = 42 to 118 um and the whole height,
so nothing holds them together.

Listed tap nets
---------------

A root buffer beside the port, three taps (DFI registers, north band, south band) and a tree
below each tap, built with the tap nets listed for the tree builder.

.. code-block:: text

   [INFO CTS-0901]  Latency 100.7 - 104.9 ps  (clk_core_dfi, 300 registers)
   [INFO CTS-0901]  Latency 133.4 - 139.7 ps  (clk_core_north, 6,179 registers)
   [INFO CTS-0901]  Latency 132.8 - 135.6 ps  (clk_core_south, 5,354 registers)
   [WARNING CTS-0928] By the timer the registers of clk_core lie 108.4 ps apart
   [INFO CTS-0901]  Latency 393.5 - 413.8 ps, skew 20.3 ps, largest slew at a register 776.1 ps  (pclk)

Each tap's tree is balanced on its own and the taps are not balanced against each other, so the
DFI registers came about 60 ps early. The pclk register banks behind clock gates got no buffers
at all on listed nets, hence the 776 ps slew. Evening out with the tree repair changed nothing
(``CTS-0902 This round changed 0 clock cells``).

Kept: taps, whole rebuild, delay balance
----------------------------------------

The clk_core taps are built first from the listed nets. The tree builder is then run again for
all clocks, with the root, trunk and tap nets skipped, which rebuilds the trees below the taps as
one balanced clk_core tree and builds clk_fab and pclk through their clock gates. A balance step
then adds delay buffers after any tap that is more than 6 ps early (none were needed). The
macro clock pins are hung on the nearest leaf net of their clock, and the ``q_read`` pins on the
trunk, as the record of the q_read offset describes. Each scan_clk branch to a clock mux gets its own buffer,
and the branches in front of the shorter trees get delay until the three trees line up in shift
mode (clk_core 554.8, clk_fab 554.4, pclk 552.7 ps from the scan_clk pin at SS).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Latency min / mean / max (ps)
     - Skew (ps)
   * - clk_core SS
     - 11,833
     - 260.5 / 266.5 / 286.4
     - 25.9
   * - clk_fab SS
     - 186
     - 108.5 / 111.5 / 124.4
     - 16.0
   * - pclk SS
     - 786
     - 186.8 / 191.6 / 196.2
     - 9.4
   * - clk_core FF
     - 11,833
     - 155.3 / 163.4 / 174.5
     - 19.2
   * - clk_fab FF
     - 186
     - 62.5 / 64.0 / 70.2
     - 7.8
   * - pclk FF
     - 786
     - 109.8 / 113.4 / 117.4
     - 7.6

Latencies are midway between the early and late arrival with the 5% derates, from estimated
wires. The tap means at SS are 267.4 (DFI), 267.4 (north) and 265.4 ps (south), at FF 157.6,
164.4 and 162.5 ps.

The double-width, double-spacing rule on M5 and M6 is given to every clock net. The router kept
the least width on 5,777 um of it (``DRT-9973``: the cuts under a wide wire would have to be as
wide as the metal), so part of the rule is not in the layout.
