Integration notes
=================

These notes are for the chip team that places ``dre_top`` next to the DDR PHY. The ports and
registers are specified in the interface specification; the plan gives the floorplan and clocks.
They describe release 1.12, whose three configurations are laid out from RTL that carries every
change since release 1.0: the 3200 grade with ``CONTROL.hot_rate`` (release 1.1's function), the
LPDDR4X-4266 grade (`Speed grade LPDDR4X-4266`_) with ``CONTROL.stop_on_mismatch`` (`Release 1.5`_),
and the 4266 grade on the layout for sites with the PHY on the north side
(`Release 1.6: the north-edge derivative`_). The two grades keep the ports, pin shapes and order and
the outline of releases 1.0 to 1.5. The clock arrivals, offsets and view comparisons below are
those of the run that each table names; the sections on releases 1.1 to 1.6 describe those
releases' layouts, which run at commit ``467b54e``.

Release 1.12 for the PHY
------------------------

- After an Apply among bursts, ``cke`` now waits for the power-down entry rules with the
  ``RDLAT`` and ``WRLAT`` that each burst's data uses and the ``T_WRP`` that its CAS-2 loads
  (interface specification, Channel enable and CKE). Release 1.11 could take ``cke`` low while the
  last burst's data was still to come when the Apply raised a latency and disabled the channel or a
  rank.
- All three configurations are laid out again; their DFI port registers clock as in the table
  below, and their hand-off views are new.

Release 1.11 for the PHY
------------------------

- No reset and no fall of ``dfiC_init_complete`` takes ``cke`` to 0 at once any more, the core,
  fabric and APB resets low together with both ``init_complete`` inputs included: every fall waits
  for the power-down entry rules. The CKE state of both channels is cleared once ``pclk`` has
  sampled ``core_rst_n`` low at 48 edges in a row, when the rules have already taken every ``cke``
  to 0 (interface specification, Channel enable and CKE). This holds with ``pclk`` at up to 139
  MHz.
- At power-up ``core_rst_n`` must stay low for at least 50 ``pclk`` cycles (`Resets and
  start-up`_); ``cke`` is unknown until then. ``dfiC_init_complete`` no longer takes part in the
  clear, and 300 registers lie on the DFI ports again.
- All three configurations are laid out again; their DFI port registers clock as in the table
  below, and their hand-off views are new.

Release 1.10 for the PHY
------------------------

- Every reset kept each rank's ``cke`` and its power-down rules, the core, fabric and APB resets
  low together included. A channel's CKE state was cleared, and its ``cke`` taken to 0 at once, only
  while all three resets were low and its ``dfiC_init_complete`` was low. Each
  ``dfiC_init_complete`` also reached one flop without a reset in its channel, so 302 registers lay
  on the DFI ports.
- Per-bank refresh at the quarter rate no longer stops the replay behind a PREA (interface
  specification, Refresh).
- All three configurations were laid out again (run 030), with new hand-off views.

Release 1.9 for the PHY
-----------------------

- Function and ports are release 1.8's. Only the north-edge derivative is laid out again: its DFI
  port registers now clock 234.3 to 270.2 ps after ``clk_core`` at SS, mean 247.4 ps (table
  below), about 31 ps earlier than in release 1.8, and its hand-off views are new.

Release 1.8 for the PHY
-----------------------

- A core reset no longer takes ``cke`` low at once. Each rank's ``cke`` stays as it is until the
  power-down entry rules allow a fall (tRDPDEN or tWRPDEN after the last READ or WRITE, tCMDCKE
  after the last command part, tCKE after the last change), then falls and stays low until the
  channel is active again after the reset, in the cycle that the interface specification gives
  (Clocks and resets, the ``core_rst_n`` row).

Release 1.7 for the PHY and software
------------------------------------

- ACT-1's second edge carries R11 R10 R16 BA2 BA1 BA0 on CA5 to CA0, as the JEDEC truth table has it.
  Earlier releases swapped R11 and R16.
- ``cke`` keeps JEDEC power-down entry and exit: it falls no earlier than tRDPDEN or tWRPDEN after
  the last READ or WRITE to the rank, changes no sooner than tCKE after its last change, and no
  command reaches the rank within tXP (8 cycles) after it changes (interface specification, Channel
  enable and CKE). With no burst to wait for it falls seven cycles after ``init_complete`` falls.
- A refresh round takes the ranks enabled as its commands issue, and a PREA waiting for a bank in
  tRFCpb holds its rank's next per-bank refresh (interface specification, Refresh).
- The handed-off ``dre_top_shift.sdc`` holds the scan flops' ``SE`` pins, not ``scan_en``.

Clock arrivals at the DFI port registers (``make latency``, ``make g4266-latency``, ``make
north-latency``), midway between early and late arrival, one corner a session, release 1.12
(run 032):

.. list-table::
   :header-rows: 1

   * - Configuration, ``clk_core``, 300 DFI port registers
     - SS min / mean / max
     - TT min / mean / max
     - FF min / mean / max
   * - 3200 grade
     - 248.5 / 252.0 / 259.4 ps
     - 182.1 / 187.3 / 192.4 ps
     - 145.8 / 151.7 / 156.2 ps
   * - 4266 grade
     - 264.9 / 268.2 / 274.0 ps
     - 195.6 / 198.5 / 207.0 ps
     - 156.2 / 160.0 / 169.3 ps
   * - north-edge derivative
     - 210.1 / 220.0 / 228.0 ps
     - 154.0 / 162.3 / 170.1 ps
     - 123.5 / 131.0 / 138.3 ps

In release 1.12 the sign-off holds every port register of clk_core within 28.4, 16.6 and 35.3 ps of
the mean of all clk_core registers, at FF in each (bars 62.5, 46.9 and 46.9 ps; run 032), and the
latest clk_core sinks at SS are 299.0, 295.8 and 278.2 ps (own clock check). The derivative's DFI
registers clock 20 to 35 ps before that mean at FF, and its func hold at FF is at least +39.7 ps
on every DFI output and +22.3 ps on every input (``make north-port-hold``).

Release 1.1 for software
------------------------

- ``CONTROL`` bit 2, ``hot_rate``, read-write and reset to 0 by ``presetn``: while the die is hot
  the refresh interval is ``T_REFI`` / 4 with ``hot_rate`` set and ``T_REFI`` / 2 without, and
  ``T_REFI`` while the die is not hot.
- ``ID`` reads 0x44524522: version 2 and ``RANKS`` = 2. Release 1.0 reads 0x44524512, and its
  ``CONTROL`` bit 2 reads 0.

Release 1.5 for software
------------------------

These hold for the LPDDR4X-4266 grade of release 1.5. The 3200 grade (release 1.1) and release 1.4
keep ``CONTROL`` bit 3 at 0 and ``ID`` version 2.

- ``CONTROL`` bit 3, ``stop_on_mismatch``, read-write and reset to 0 by ``presetn``: while it is
  set, the first mismatch event of either channel stops the replay of both, as ``COMMAND.stop``
  does. The interface specification (Stop on mismatch) gives the latency, the behaviour while
  stopped and how software tells this stop from a Stop.
- ``ID`` reads 0x44524532: version 3 and ``RANKS`` = 2.

Views
-----

``make handoff`` builds every view of the three configurations into ``build/flow/handoff`` (the 3200
grade), ``build/g4266/flow/handoff`` and ``build/north/flow/handoff``. ``make compare-views``,
``make g4266-compare-views`` and ``make north-compare-views`` hold each Liberty view to flat timing of
the routed block at its corner: within 0.2 ps for the 3200 grade in run 028, and within 0.4 ps for
the 4266 grade and for the derivative in run 029.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - routed database and layout
     - ``dre_top.odb``, ``dre_top.def``, ``dre_top.gds`` (the SRAM macros are empty cells of the
       kit's abstract)
   * - abstract, every used layer blocked over the die (the keep-out included on M1 to M4)
     - ``dre_top.lef``
   * - timing, one session a corner, no port drivers
     - ``dre_top_SS.lib``, ``dre_top_TT.lib``, ``dre_top_FF.lib``
   * - netlist without and with physical cells
     - ``dre_top.v``, ``dre_top_physical.v``
   * - parasitics of each corner (the kit has one set of rules, so the three are equal)
     - ``dre_top_SS.spef``, ``dre_top_TT.spef``, ``dre_top_FF.spef``
   * - constraints resolved by the timer after the clock tree, reading no other file
     - ``dre_top_func.sdc`` (``scan_en`` held at 0), ``dre_top_shift.sdc`` (the scan flops' ``SE``
       pins held at 1, ``scan_en`` timed to the clock gates)

The source constraints are ``constraints/dre_top_func.sdc`` and ``constraints/dre_top_shift.sdc``.
They take their port budgets from the mean clock arrival at the block's registers, through the
sign-off command's ``at_mean_arrival``, so the port delays count from the clock that the registers
actually see.

In shift mode the case analysis is set on the scan flops' ``SE`` pins rather than on ``scan_en``,
because OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1. The pclk
register banks behind the gates are then clocked by ``scan_clk`` and timed like every other
register.

Clocks
------

- ``clk_core`` is the PHY's DFI clock (CK/2, 800 MHz) and enters on the east edge between the two
  DFI groups. ``clk_fab`` (500 MHz) and ``pclk`` (100 MHz) enter on the west edge. The three are
  asynchronous to each other, and clk_core must run at least as fast as the other two.
- The DFI ports carry 450 ps of input and output delay each, because the PHY abuts the east edge.
  The streams have 1.0 ns and APB 5 ns outside the block.
- ``scan_clk`` replaces all three at their roots when ``scan_mode`` is 1.

The PHY balances its DFI registers against the arrivals below. They are from run 010 on the ECO
database, midway between the early and late arrival (so without the 5% OCV derate), one corner a
session (``make eco1-latency``). They equal release 1.0's (run 009) but for the pclk row, which
gained ``u_regs.control[2]`` (293 registers then, mean and maximum 0.1 ps lower). The port registers are those that a port of the group reaches, or that reach
one, through logic only. The port budgets count from the mean over all registers of the clock,
which is 265.7 ps for clk_core at SS and 170.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS min / mean / max
     - TT min / mean / max
     - FF min / mean / max
   * - ``clk_core``, 300 DFI port registers
     - 238.1 / 245.8 / 256.0 ps
     - 174.1 / 181.6 / 190.3 ps
     - 139.2 / 146.5 / 154.3 ps
   * - ``clk_fab``, 141 AXI4-Stream port registers
     - 113.7 / 114.9 / 115.7 ps
     - 86.1 / 87.6 / 88.3 ps
     - 70.9 / 72.6 / 73.3 ps
   * - ``pclk``, 294 APB port registers
     - 173.2 / 177.2 / 180.3 ps
     - 130.3 / 132.7 / 134.8 ps
     - 105.0 / 107.8 / 110.2 ps

The latest sink of each clock (late arrival, with the derate) is 305.4 ps at SS, 235.7 ps at TT and
197.9 ps at FF for clk_core (a pattern or queue macro clock pin), 149.3, 118.0 and 101.0 ps for
clk_fab (an ingest register file's ``wclk``), and 197.6, 146.5 and 118.6 ps for pclk.

Scheduled offsets
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Planned (SS)
     - Achieved SS / FF
     - Reason
   * - ``q_read``
     - ``rclk`` of ``u_ch0.u_queue.u_rf.u_macro`` and ``u_ch1.u_queue.u_rf.u_macro``
     - -100 ps
     - -102.3 and -100.9 ps / -61.2 and -61.0 ps
     - the queue macro's read and the head decode share one cycle; the early edge also gives the
       register file's read inputs their hold

Each offset is the pin's arrival midway between early and late less the mean of its channel's
registers, on the final layout of run 010; the ECO did not move them from run 009. Each pin hangs on the clk_core trunk through a branch
buffer of its own (BUFx16f for channel 0, BUFx12f for channel 1).

.. list-table::
   :header-rows: 1

   * - Sink
     - Insertion SS / FF
     - Channel registers' mean SS / FF
   * - ``u_ch0.u_queue.u_rf.u_macro/rclk``
     - 162.7 / 107.8 ps
     - 265.0 / 169.1 ps
   * - ``u_ch1.u_queue.u_rf.u_macro/rclk``
     - 166.2 / 111.0 ps
     - 267.1 / 172.0 ps

The offset scales with the corner, since it is a difference of buffer delays.

Resets and start-up
-------------------

- The three resets are asynchronous and active low. Each is synchronized on assertion and release
  in every domain that it reaches, and must stay low for at least two cycles of its own clock while
  every clock runs.
- At power-up, assert all three resets together, and hold ``core_rst_n`` low for at least 50
  ``pclk`` cycles. The four-phase reset links between the domains start from a known state only
  then, and the CKE state is cleared only after those 50 cycles; afterwards any one reset may be
  pulsed alone.
- A typical start: write the limits and ``CONFIG`` (channels and ranks enabled), write
  ``COMMAND.apply``, wait for ``STATUS`` to show both channels ready, load the pattern words, stream
  the trace on ``s_axis`` and write ``COMMAND.start``. Refresh runs from the moment a channel is
  ready.

Each reset alone, as the interface specification states it (Clocks and resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - all clk_core state, both ends of the ingest and mismatch FIFOs and of every pclk handshake;
       a command pair already started completes, then ``cs`` is 0, each rank's ``cke`` falls once
       the power-down entry rules allow, and read data is ignored for 64 cycles after the reset
     - pattern memory contents, the APB staging registers and ``CONTROL``, the ``m_axis`` output
       register
   * - ``fab_rst_n``
     - all clk_fab state, both ends of the two FIFOs, the unpacker's delta state; waiting mismatch
       events are lost
     - the records already in the command queues, all clk_core and pclk state
   * - ``presetn``
     - all pclk state (staging limits, ``CONTROL``, pattern address and data, the status snapshot)
       and both ends of every pclk handshake
     - all clk_core state: limits in use, replay, counters

``s_axis_tready`` is low while the ingest link flushes and ``apb_pready`` while ``presetn`` is low.
Since ``CONTROL`` is on the APB side, software must write the hot bit and the monitor enable again
after ``presetn``.

Floorplan and power
-------------------

Die 120.96 x 181.44 um (21,947 um2). Pins by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
   * - east
     - ``dfi0_*`` (top), ``clk_core``, ``dfi1_*``, all from 35 um up
     - M4
   * - west
     - ``s_axis_*``, ``clk_fab``, ``fab_rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``m_axis_*``
       (top to bottom)
     - M4
   * - north
     - ``scan_in[*]``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``core_rst_n``, ``scan_out[*]``
     - M5
   * - south
     - ``tmon_hot``, 2 um west of the keep-out
     - M5

- The 30 x 30 um keep-out at the southeast corner is left for the die's thermal and process
  monitor: no cells and no M1 to M4 shapes inside it. Only the block's M5 and higher grid crosses
  it.
- Signals use M2 to M7. The supply grid runs M1 and M2 rails, M3 to M6 straps (M5 dense over the
  macros), an M7 pair over the west macro column, M8 straps and the M9 straps that are the block's
  VDD and VSS pins (doc/floorplan.rst gives pitches and widths).
- Static drop at SS with the workload's power and the M9 pins held at the supply: VDD 1.13%
  (7.1 mV) and VSS 1.34% (8.4 mV), both worst at the mismatch register file, against 2%. It assumes
  3 mW for each 256x64 pattern memory and 2 mW for each other macro, which have no power views.
  The chip grid must keep its own drop to these pins within the chip's budget less these figures.
- Power on the workload (``test=workload``, all clocks at their periods, SS): 54.4 mW, of which
  40.3 mW is the macros' assumed power, 4.7 mW the clock network and 1.2 mW leakage.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain and one
offset group. ASAP7's scan flop has only an inverted output, so a chain may invert.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0
     - clk_fab
     - 182
   * - 2
     - clk_core, queue head group
     - 134
   * - 4
     - pclk
     - 785
   * - 1, 3, 5 to 15
     - clk_core
     - 897 to 921 (chain 3: 904)

The chains hold 12,794 flops. Release 1.1 put ``u_regs.control[2]`` into chain 4 right after
``u_regs.control[1]``, and ``u_regs.u_core.u_sync_hot.stage[3]`` and ``q[3]`` into chain 3 right
after ``u_sync_hot.q[2]``. Release 1.0's chains 3 and 4 hold 902 and 784 flops. The two flops of each of the seven reset synchronizers keep their
plain cells and stay off the chains, since ``scan_mode`` holds their outputs inactive. The tester holds ``scan_mode`` at 1,
which puts ``scan_clk`` at the root of all three clock trees and holds the resets and clock gates
inactive, raises ``scan_en`` to shift and lowers it to capture, and runs ``scan_clk`` at 100 MHz.
In function mode ``scan_mode`` and ``scan_en`` must be 0.

Speed grade LPDDR4X-4266
------------------------

Release 1.2 adds a second grade of the same block, ``dre_top`` with the release 1.1 function and
clk_core at 1066.67 MHz (0.9375 ns), for LPDDR4X-4266 parts. Its ports, pin shapes, pin order and
outline are those of release 1.1, so either grade goes into the same spot. Its cells, placement
and trees are its own. Everything above holds for it but the clock figures below, and the
specification lists three limits of use that apply to this grade only (write latency set B, the
event drain at clk_fab 500 MHz, traces of FULL entries only).

``make handoff`` builds the grade's views into ``build/g4266/flow/handoff`` (``make g4266-handoff``
alone), from the grade's database and with its constraints, which are the functional SDC with
``CORE_PERIOD_PS`` set to 937.5. ``make g4266-compare-views`` holds each Liberty view to flat timing
at its corner: within 0.5 ps on every compared arc, on run 015's layout (release 1.3) and on run
022's (release 1.4).

Clock arrivals at the port registers, midway between early and late, one corner a session (``make
g4266-latency`` on run 021's layout, release 1.4). The trees are release 1.3's, since the spares go
in after them; the routed clock wires moved run 015's port-register figures by at most 0.8 ps and its latest
sinks by at most 2.3 ps.

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS min / mean / max
     - TT min / mean / max
     - FF min / mean / max
   * - ``clk_core``, 300 DFI port registers
     - 249.2 / 259.7 / 273.0 ps
     - 180.3 / 191.4 / 205.6 ps
     - 143.0 / 154.2 / 168.9 ps
   * - ``clk_fab``, 141 AXI4-Stream port registers
     - 113.6 / 115.4 / 116.5 ps
     - 86.2 / 88.1 / 89.4 ps
     - 70.9 / 73.1 / 74.4 ps
   * - ``pclk``, 294 APB port registers
     - 176.9 / 179.9 / 182.3 ps
     - 132.6 / 134.7 / 138.1 ps
     - 107.1 / 109.6 / 113.9 ps

The latest clk_core sink (late arrival, with the derate) is 299.3 ps at SS, 227.5 ps at TT and
188.8 ps at FF, 149.5, 118.4 and 101.5 ps for clk_fab, and 199.6, 148.7 and 122.4 ps for pclk
(release 1.3: 301.5, 229.7 and 191.1 ps; 150.2, 118.9 and 101.9 ps; 198.5, 148.4 and 122.1 ps).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Planned (SS)
     - Achieved SS / FF
     - Insertion SS / FF
     - Reason
   * - ``q_read``
     - ``rclk`` of ``u_ch0.u_queue.u_rf.u_macro`` and ``u_ch1.u_queue.u_rf.u_macro``
     - -100 ps
     - -99.9 and -99.9 ps / -63.1 and -62.0 ps
     - 160.7 and 159.0 ps / 103.3 and 106.4 ps
     - the queue macro's read and the head decode share one cycle; the early edge also gives the
       register file's read inputs their hold

The grade has no other offset: the paths into and out of the queue head registers are balanced
(``doc/grade_4266.rst``). Its scan chains hold the same 12,794 flops in the same sixteen chains and
domains, with lengths of 134 (head group), 182 (clk_fab), 785 (pclk) and 897 to 921 (clk_core);
the order within a chain follows the grade's own placement.

Metal-only changes
------------------

Release 1.4's LPDDR4X-4266 grade carries 45 groups of spare cells (``doc/spares.rst``) for changes
made with metal and via edits only. The 3200 grade of release 1.1 has no spares, so any change to it
needs every layer again.

- A group holds two SDFHx1 flops, NAND2, NOR2, INV, AOI21, AOI22, OAI21, OAI22, AO22 (the 2:1
  select), XOR2, BUFx2, BUFx4 and HB1xp67 cells, all RVT, with three TIELO cells and one TIEHI of
  its own. ``build/g4266/flow/reports/7_spares.txt`` lists every spare with its master and place,
  and the layout picture of run 021 marks the groups.
- A spare is taken by moving its inputs from the group's ``spare_g<NN>_lo<I>`` nets to the signals
  and connecting its output. Inputs left on the tie nets stay there, and the open TIEHI gives a
  constant 1. A spare flop's CLK goes to a leaf net of its clock, which adds only that wire and
  one pin to the leaf.
- The change may edit signal routing on M1 to M7 and the vias between them. M8 and M9 carry the
  supply and stay as they are, and so do the cells, their places and fill.
- The change's sign-off configuration holds it to this with the ``[frozen]`` check, started from
  release 1.4's routed layout, which ``make g4266-finish`` keeps rebuilding in its own folder:

  .. code-block:: toml

     [frozen]
     start = "build/g4266/flow/final/dre_top.def"
     keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
     layers = ["M8", "V8", "M9"]

Release 1.5
~~~~~~~~~~~

Release 1.5 is the first such change: ``CONTROL.stop_on_mismatch`` on the 4266 grade
(``doc/eco_stop_on_mismatch.rst``, ``signoff/dre_top_4266_eco2.toml``, ``make eco2-finish``). It
takes 11 spares in three groups (3 flops, 8 gates) and rewires 34 nets. Every cell, its place and
the fill are release 1.4's, so the base layers (front end, contacts and the cell layouts) do not
change. The masks that change are M1 to M7 and the vias V1 to V6 between them; M8, V7, V8 and M9
are release 1.4's. The ports, pin shapes, pin order and outline are unchanged.

- The chain table is unchanged: the three new flops are in no chain, so the sixteen chains keep
  their 12,794 flops, order and lengths, and the test program is release 1.4's. It cannot load or
  capture the new flops, and about 38 stuck-at faults of the new logic go untested
  (``doc/eco_stop_on_mismatch.rst``, Scan).
- The new ``CONTROL`` flop loads ``clknet_leaf_21__0798_`` (pclk) and the two synchronizer flops
  ``clknet_leaf_9_clknet_0_clk_core_south5655`` (clk_core); the leaves' arrivals move by under 2 ps.
  ``make eco2-latency`` gives the clk_core and clk_fab arrivals at the port registers and their
  latest sinks exactly as release 1.4 (table above). The pclk port registers are 295, the new
  ``CONTROL`` flop included, at 176.9 / 179.9 / 182.5 ps (SS), 132.6 / 134.8 / 138.8 ps (TT) and
  107.1 / 109.7 / 114.5 ps (FF), against 182.3, 138.1 and 113.9 ps at most in release 1.4. The
  latest pclk sink is 199.6 ps at SS as before, and the new flop at TT and FF (149.0 and 122.6 ps,
  against 148.7 and 122.4 ps).
- The hand-off views of release 1.5 come from the change's database into
  ``build/eco2/flow/handoff`` (``make eco2-handoff``), and ``make eco2-compare-views`` holds each
  Liberty view to flat timing as for the other releases.

Release 1.6: the north-edge derivative
--------------------------------------

Release 1.6 adds a layout of release 1.5's design for the engine sites whose PHY lies on the
block's north side (``doc/floorplan_north.rst``; configuration ``dre_top-4266-north``, ``make
north-*``, views in ``build/north/flow/handoff`` from ``make north-handoff``). The kit's rows run
east to west, so a turned instance of release 1.4 or 1.5 is not legal at those sites.

- Which sites take it: the two engine sites that meet their PHY on the north side take release 1.6;
  the two that meet it on the east side keep release 1.5 (LPDDR4X-4266) or release 1.1 (3200).
  Release 1.6 is built at clk_core 0.9375 ns, so it also serves a north site run at 800 MHz, and no
  3200 layout is made for the north sites.
- Interchangeable in function and timing budgets, not in footprint: the RTL is release 1.5's (the
  ``hot_rate`` and ``stop_on_mismatch`` changes synthesized as RTL), the ports (649 pins by name,
  direction and use, ``make north-compare-pins`` against release 1.5's abstract), clocks, modes,
  constraints and port budgets are the same, and software sees the same registers. The die is
  181.44 x 120.96 um against 120.96 x 181.44 um, the pins lie on other edges, the keep-out is at
  the northeast corner, and the supply straps run the other way, so the two are placed and
  connected differently. The three flops that release 1.5 made from spares are ordinary scan
  flops here, so the chains hold 12,797 flops against 12,794.

Pins by edge (``north/settings.tcl``, ``pin_plan``); within each interface the order is release
1.5's, turned with the block, so the PHY's pin table maps one to one:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span (um)
     - Layer
   * - north
     - ``dfi0_*``, ``clk_core``, ``dfi1_*``, west to east
     - 1.74 to 90.40; 90.732; 90.92 to 146.27 (the keep-out starts at 151.44)
     - M5
   * - south
     - ``m_axis_*``, ``s_axis_*``, ``clk_fab``, ``fab_rst_n``, ``pclk``, ``presetn``, ``apb_*``,
       west to east
     - 3.37 to 178.04
     - M5
   * - west
     - ``scan_in*``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``core_rst_n``, ``scan_out*``,
       south to north
     - 12.44 to 108.49
     - M4
   * - east
     - ``tmon_hot``
     - 88.96, 2 um south of the keep-out
     - M4

Clock arrivals at the port registers, midway between early and late, one corner a session (``make
north-latency``, run 025):

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS min / mean / max
     - TT min / mean / max
     - FF min / mean / max
   * - ``clk_core``, 300 DFI port registers
     - 253.4 / 260.5 / 262.3 ps
     - 189.6 / 193.3 / 195.3 ps
     - 154.2 / 156.5 / 158.7 ps
   * - ``clk_fab``, 141 AXI4-Stream port registers
     - 119.4 / 121.3 / 122.8 ps
     - 90.9 / 92.9 / 94.4 ps
     - 74.9 / 77.0 / 78.7 ps
   * - ``pclk``, 295 APB port registers
     - 177.1 / 180.6 / 184.1 ps
     - 132.9 / 134.9 / 137.4 ps
     - 107.4 / 109.7 / 112.9 ps

The latest clk_core sink (late arrival, with the derate) is 281.7 ps at SS, 212.5 ps at TT and
178.2 ps at FF; 155.2, 122.4 and 104.5 ps for clk_fab; 200.5, 147.9 and 120.8 ps for pclk. Against
the mean of all 11,841 clk_core registers, the DFI port registers arrive 10.1 to 18.9 ps late at SS
and 0.6 to 5.1 ps early at FF (``make north-port-hold``). Func hold at FF on the DFI ports is at
least +50.6 ps on every output and +27.1 ps on every input (86 outputs and 67 inputs a channel; the
20 outputs that a tie cell drives have no path).

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Planned (SS)
     - Achieved SS / FF
     - Insertion SS / FF
     - Reason
   * - ``q_read``
     - ``rclk`` of ``u_ch0.u_queue.u_rf.u_macro`` and ``u_ch1.u_queue.u_rf.u_macro``
     - -100 ps
     - -100.1 and -100.2 ps / -63.5 and -63.3 ps
     - 143.2 and 143.1 ps / 95.9 and 95.7 ps
     - the queue macro's read and the head decode share one cycle; the early edge also gives the
       register file's read inputs their hold

There is no ``head`` group: the paths into and out of the head registers are balanced
(``doc/floorplan_north.rst``, Offsets).

Scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each within one clock domain and one offset
group, ordered along strips that run east from the west edge and back:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock, group
     - Flops
   * - 0
     - ``pclk``
     - 786
   * - 1
     - ``clk_fab``
     - 182
   * - 2 to 4, 6 to 15
     - ``clk_core``
     - 923, 902, 898, 898, 897, 897, 897, 897, 897, 898, 897, 897, 897
   * - 5
     - ``clk_core``, ``head``
     - 134

Spares: 46 groups of the release 1.4 kit, 1,104 cells (``build/north/flow/reports/7_spares.txt``);
every logic cell lies within 24.98 um of a group. A metal-only change to release 1.6 follows
`Metal-only changes`_ with its own ``[frozen]`` start, release 1.6's routed layout.

Estimates
---------

The SRAM macros have typical Liberty views only and no power view. Timing through them is derated
by 10% and marked as an estimate by the sign-off, and the macro power above is an assumption, so
the IR drop and the power figures are estimates too.
