Whole sign-off with the record
==============================

The whole sign-off ran on the layout of run 005 (RTL at the freeze, flow at the layout-closure
commit) with ``--record``, which wrote ``runs/signoff.csv``. Every check of the command
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  corners      11 of 11 items passed, 247 s
   PASS  rtl          6 of 6 items passed, 292 s
   PASS  crossings    13 of 13 items passed, 430 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  routing      5 of 5 items passed, 633 s
   PASS  bench        18 of 18 items passed, 702 s
   PASS  macros       19 of 19 items passed, 755 s
   PASS  power        6 of 6 items passed, 834 s
   PASS  gatesim      24 of 24 items passed, 845 s
   PASS  drc          3 of 3 items passed, 929 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  exceptions   3 of 3 items passed, 1258 s
   PASS  clocks       16 of 16 items passed, 1258 s
   PASS  constrained  19 of 19 items passed, 1258 s
   PASS  sdc          23 of 23 items passed, 1259 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dre_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +182.1 ps
   * - setup slack, shift, SS
     - +517.0 ps
   * - hold slack, func, FF
     - +17.4 ps
   * - hold slack, shift, FF
     - +16.8 ps
   * - clk_core mean clock arrival, SS
     - 263.9 ps
   * - clock-pin slew, TT
     - 22.1 ps
   * - static IR drop, SS
     - 1.34% (8.4 mV, VSS)
   * - power on the workload, SS
     - 54.4 mW
   * - cells synthesized, placed
     - 51,132, 62,001 (taps, fill and repair included)
   * - lines, branches covered
     - 99.8%, 98.9%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
   * - DRC and router markers
     - 0 and 0

Own checks
----------

The project's own timing checks first extracted the layout themselves and read the q_read offset at
-75.2 and -69.1 ps, outside the 15 ps window, and the clk_core sinks at 171 to 192 ps, about 70 ps
earlier than the command's mean arrival of 264 ps. Timed on the command's own parasitics of each
corner (``parasitics/SS.spef`` and ``FF.spef`` of this run), as they now are by default, they read:

.. list-table::
   :header-rows: 1

   * - Check
     - Own extraction
     - Sign-off parasitics
     - Limit
   * - q_read offset, channel 0 and 1
     - -75.2, -69.1 ps
     - -94.6, -89.8 ps
     - -100 ps within 15 ps
   * - clk_core insertion, latest sink
     - 217.1 ps
     - 302.7 ps
     - 350 ps
   * - skew, clk_core, clk_fab, pclk
     - 20.9, 2.3, 17.4 ps
     - 34.5, 2.0, 8.2 ps
     - 80 ps
   * - port-register spread, func, SS and FF
     - 12.5, 6.0 ps
     - 20.5, 24.0 ps
     - 30 ps
   * - port-register spread, shift, SS and FF
     - 51.2, 28.8 ps
     - 53.7, 30.8 ps
     - 30 ps

The sign-off parasitics are the ones that the command times with, so they are the figures of
record. The shift-mode spread misses either way and stands in ``signoff/pending``; the block is not
signed off yet. Why the two extractions differ by this much is not found.
