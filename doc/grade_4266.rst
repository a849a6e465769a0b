Speed grade LPDDR4X-4266
========================

The 4266 grade is the release 1.1 block with ``clk_core`` at 937.5 ps (1066.67 MHz), the DFI
clock of an LPDDR4X-4266 part at 1:2 (CK 2133 MHz in JEDEC LPDDR4). The function, ports, pin
shapes, pin order and outline are those of release 1.1, so chip integration can place either grade
in the same spot. Every other target stays as in the specification: ``clk_fab`` 2 ns, ``pclk`` and
``scan_clk`` 10 ns, 450 ps outside the block on each DFI side, 1.0 ns on AXI4-Stream and 5 ns on
APB, 3% setup uncertainty and 10 ps hold uncertainty, SS 0.63 V 100 C with 5% OCV and hold also at
FF, SLVT at most 35% of cells, ``clk_core`` insertion at most 350 ps, skew at most 80 ps among flops
without an offset, offsets at most 120 ps and within 15 ps of plan, hold buffers under 8% of cell
area, static IR drop within 2% per rail, and one command cycle and 64 data bits per channel every
``clk_core`` cycle (17,066 MB/s on both channels).

The grade is built from the release 1.1 source (the release RTL with the hot_rate patch) and the
release flow scripts. Its own settings stand in ``grade/settings_4266.tcl``: the period, given to
the functional constraints as ``CORE_PERIOD_PS``, and the release 1.1 outline. The functional SDC
takes the period from that variable and derives the setup uncertainty and the crossing and reset
bounds from it; with the variable unset it gives the 3200 grade's constraints unchanged. The shift
constraints have no ``clk_core`` figure and serve both grades.

Budgets at 937.5 ps
-------------------

A ``clk_core`` register-to-register path has 937.5 ps less 28.1 ps of uncertainty, less the
capture flop's setup (about 30 ps for SDFHx1 at SS), so about 880 ps of logic, wire and clock-to-Q
with 5% late derate on all of it, less the derate on the clock paths that launch and capture do not
share (10 to 25 ps). The 3200 grade had 1,182.5 ps for the same.

The DFI budgets count from the mean ``clk_core`` arrival at all its registers, as the constraints
and the sign-off do. With 450 ps outside and 28.1 ps of uncertainty, 459.4 ps remain inside from
that mean:

* output side: clock-to-output of the register (about 60 ps at SS), the output buffer and the
  wire to the pin, plus the register's own distance from the mean;
* input side: the input buffer, the wire and the register's setup, less the register's distance
  from the mean.

The sign-off holds the port registers within 5% of the period of that mean, 46.9 ps at this
period. The DFI registers of both channels hang on their own tap of the trunk beside the port, as
in the 3200 grade, where they spread from 238.1 to 256.0 ps at SS around a mean of 265.7 ps. The DFI
tap must therefore be balanced against the mean of all registers, not only against the other
taps. The insertion limit of 350 ps is held on its own and is not part of the DFI budget.

The insertion delay of the 3200 grade's tree was 305 ps at the latest sink (late arrival) at SS,
against a mean of 265.7 ps midway between early and late arrival. Late arrival runs about 20 ps
above midway there, so a late group on the channel registers could be at most about 65 ps later
than the mean before it meets the 350 ps limit.

The release's outline is kept, so the netlist at the floorplan must fit the 53% target within the
utilization check's window: at most 10,947 um2 of cells (every flop at the scan flop's area) and
macros, against 10,818 um2 for release 1.1.

Placed run and path classes
---------------------------

The release 1.1 source was synthesized at 937.5 ps with the release script (RVT and LVT, SLVT kept
for the tree and repair) and placed on the release outline with scan flops, clock gates, 5% OCV and
the grade's uncertainty, with ideal clocks (run 012). The netlist has 51,238 cells and 12,815 flops,
10,814 um2 at the floorplan with macros (52.85%), inside the window by 133 um2.

.. list-table:: Worst ``clk_core`` setup path of each class, run 012 (placed, SS, ideal clocks)
   :header-rows: 1

   * - Class
     - Worst path
     - Slack
   * - into the head registers
     - ``u_ch0.u_refresh.bank_marked[1]`` to ``u_ch0.u_queue.head[31]``
     - +82.9 ps
   * - from the head registers to the trackers
     - ``u_ch1.u_queue.head[55]`` to ``u_ch1.u_banks.g_bank[12].gate[8]``
     - +57.6 ps
   * - queue macro read
     - ``u_ch1.u_queue.u_rf.u_macro/rdata_out[23]`` to ``u_ch1.u_sched.gap_ok``
     - +135.7 ps
   * - into the queue macros' read pins
     - ``u_ch0.u_queue.read_pointer[0]`` to ``u_ch0.u_queue.u_rf.u_macro/ren_in``
     - +384.8 ps
   * - bank tracker reload
     - ``u_ch1.u_refresh.rounds[0]`` to ``u_ch1.u_banks.g_bank[15].gate[1]``
     - +55.4 ps
   * - rank tracker reload
     - ``u_ch1.u_refresh.target_bank_select[1]`` to ``u_ch1.u_ranks.g_rank[0].faw[1][6]``
     - +114.2 ps
   * - scheduler
     - ``u_ch1.u_sched.gap_elapsed[0]`` to ``u_ch1.u_sched.gap_ok``
     - +58.2 ps
   * - refresh
     - ``u_ch1.u_refresh.elapsed[1]`` to ``u_ch1.u_refresh.due``
     - +37.8 ps
   * - pattern SRAM read
     - ``u_ch1.u_pattern.u_sram.u_macro/rd_out[7]`` to ``u_ch1.u_pattern.expected_words[0][7]``
     - +303.9 ps
   * - pattern
     - ``u_ch0.u_pattern.expected_tail[1]`` to ``u_ch0.u_pattern.expected_words[31][61]``
     - +64.7 ps
   * - compare
     - ``u_ch0.u_pattern.expected_head[2]`` to ``u_ch0.u_compare.checked_lanes[4]``
     - +14.7 ps
   * - unpack
     - ``u_ingest.beat_data[58]`` to ``u_unpack.g_channel[0].job[44]``
     - +27.5 ps
   * - DFI outputs
     - ``u_ch0.dfi_cke_p0[1]`` to ``dfi0_cke_p1[1]``
     - +213.1 ps
   * - DFI inputs
     - ``dfi1_init_complete`` to ``u_regs.u_core.init_held[1]``
     - +255.1 ps
   * - core registers
     - ``u_regs.u_core.counter[321]`` to ``u_regs.u_core.counter[351]``
     - +51.2 ps

Every class met the period at placement, so no class needs a Vt step, an offset beyond the
release's or an RTL change. The estimate made from the 3200 grade's routed slack (about -134 ps on
``u_unpack``, and -122 ps around the issue loop) assumed the 3200 grade's netlist. Synthesis at
937.5 ps maps the critical cones differently: the netlist has 1,355 LVT cells against 573 in release
1.1, and the unpack path that bound the 3200 grade (``last_record``) is no longer the worst.

The causes and fixes by class are these:

* compare and unpack (the tightest, +14.7 and +27.5 ps): wide equality and field extraction from
  registers spread over the channel band. Left to the timing repair after the tree, which may use
  SLVT.
* issue loop (head in +82.9, head out +57.6, trackers +55.4): the loop has 140 ps of slack around
  the head registers, shared almost evenly, so the ``head`` group stays unused, as in the 3200
  grade. No offset can change the loop's sum, and none is needed.
* queue macro read (+135.7 ps without offset): the ``q_read`` offset of -100 ps on both queue
  macros' ``rclk`` stays. It takes 100 ps from the paths into the macros' read pins (+384.8 ps)
  and gives it to the read, leaving about +236 and +285 ps. The early macro clock also gives the
  register file's read inputs their hold at every corner.
* DFI ports (+213.1 out, +255.1 in): no action.

Offsets
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Offset
     - Reason
   * - ``q_read``
     - ``rclk`` of ``u_ch0.u_queue.u_rf.u_macro`` and ``u_ch1.u_queue.u_rf.u_macro``
     - -100 ps
     - moves slack from the paths into the macro read pins to the macro read and head decode
   * - ``head``
     - head command registers
     - none
     - the paths into and out of the head registers are balanced (+82.9 and +57.6 ps)

Hold at FF
----------

An early macro clock shortens hold on the macro's outputs at FF, where the macro's 218 ps
clock-to-output leaves a wide margin. The flow repairs hold with a 20 ps margin at FF in both modes,
as in the 3200 grade. Counter self-loops and scan links between flops of one group see no offset.

Vt and power
------------

Synthesis and placement use RVT and LVT only. SLVT serves the clock tree and the timing repair,
where it costs no area because ASAP7's Vt flavours share footprints. Static IR drop of the 3200
grade was 1.34% on the worse rail; with the logic's switching power scaled by 1.33 to the new
clock it comes to about 1.8%, so SLVT leakage has little room and is used only where repair needs
it.

Latency settings
----------------

The JEDEC LPDDR4 latency settings of the 4266 bin that the grade covers are given in the
specification (doc/interface.rst, Speed grade LPDDR4X-4266), with the sets that fall outside the
WRLAT and RDLAT ranges as limits of use.

Outcome
-------

The first layout at 937.5 ps (run 013) met setup and hold in both modes, and two clock targets
needed fixes in the tree stage, both of them also review findings: a macro clock hung on the DFI
tap's weak buffer (insertion 346.1 ps, run 014) and the DFI registers 47.7 ps before the mean of
all registers (run 015). No Vt step, new offset or RTL patch was needed; the RTL is release 1.1's.
The worst path of each class on the routed layout of run 015 (release 1.3) and of run 021 (release
1.4, with spares), from ``make g4266-classes`` (flow extraction, SS for setup, FF for hold). At
placement (``6_detail_place``) the two are the same database, and every class has run 012's slack
figures. Release 1.3's figures were made again from its own commit in run 021, and
equal run 015's:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.3
     - Setup, 1.4
     - Hold, 1.3
     - Hold, 1.4
   * - into the head registers
     - +157.8 ps
     - +160.6 ps
     - +34.8 ps
     - +34.9 ps
   * - from the head registers to the trackers
     - +115.9 ps
     - +118.6 ps
     - +42.3 ps
     - +43.7 ps
   * - queue macro read (with ``q_read``)
     - +173.0 ps
     - +173.0 ps
     - +120.5 ps
     - +120.7 ps
   * - into the queue macros
     - +253.2 ps
     - +257.3 ps
     - +19.7 ps
     - +20.0 ps
   * - bank and rank trackers
     - +98.4 and +108.7 ps
     - +101.3 and +105.3 ps
     - +17.7 and +19.3 ps
     - +18.1 and +19.2 ps
   * - scheduler (``gap_elapsed`` to ``gap_ok``)
     - +61.9 ps
     - +60.6 ps
     - +19.4 ps
     - +19.6 ps
   * - refresh
     - +62.5 ps
     - +62.4 ps
     - +16.1 ps
     - +18.9 ps
   * - pattern SRAM read, pattern
     - +357.8 ps, +182.4 ps
     - +356.3 ps, +177.5 ps
     - +192.6 ps, +16.2 ps
     - +192.6 ps, +18.0 ps
   * - compare, unpack
     - +83.6 ps, +83.3 ps
     - +85.3 ps, +98.1 ps
     - +18.6 ps, +19.2 ps
     - +18.6 ps, +19.1 ps
   * - DFI outputs, DFI inputs
     - +158.9 ps, +167.7 ps
     - +157.1 ps, +171.5 ps
     - +22.5 ps, +28.0 ps
     - +24.3 ps, +26.0 ps
   * - core registers
     - +85.0 ps
     - +84.3 ps
     - +19.3 ps
     - +19.3 ps

Every class holds in both. The largest move is unpack setup, 14.8 ps better, and the worst of
all, the scheduler's ``gap_elapsed`` to ``gap_ok``, lost 1.3 ps to 60.6 ps.

SLVT came to 3.74% of cells (2.16% in release 1.1), all of it from timing repair and the clock
tree, and leakage to 1.26 mW of 65.3 mW; IR drop was 1.51% on the worse rail (run 016).
