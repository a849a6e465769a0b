Releases
========

Release 1.12
------------

Release 1.12 mends the power-down hold after an Apply in the source of every configuration and lays
out the 3200 grade, the 4266 grade and the north-edge derivative again from that source. Run 032
gives the layouts and sign-offs.

- After an Apply that changed ``RDLAT``, ``WRLAT`` or ``T_WRP`` while bursts ran, a CAS-2 in cycle
  m + 4 or m + 5 held ``cke`` with the old values, so with a raised latency ``cke`` could fall
  before the burst's data, and with a lowered ``T_WRP`` it fell up to 4 cycles late. The hold now
  loads two cycles after the scheduler takes the CAS-2, with the latency of the burst's data and the
  ``T_WRP`` that its counters loaded (``mend/cke_reset_hold_limits_rtl.patch``). The hold times
  every fall of ``cke``, so the channel disable, a cleared ``rank_enable`` bit, ``init_complete``
  falling and a core reset all take it.

The run ``cke_apply_limits`` fails on release 1.11's source and passes on this one (``make
mend-tests``). The interface specification says which limits the power-down rules use (Channel
enable and CKE). The derivative's global placement now holds the rows behind the mismatch FIFO, and
the scan check follows any number of buffers from a scan port (run 032).

What was checked: the whole sign-off with ``--record`` in the project's build folder on the files
of commit ``553d07b``: ``dre_top`` SIGNOFF PASS, 29 passed; ``dre_top-4266`` SIGNOFF PASS, 29
passed; ``dre_top-4266-north`` SIGNOFF PASS, 28 passed. Also the project's equivalence proof and
every own check on all three, each configuration's hand-off views against flat timing (within 0.5
ps), ``make north-compare-pins``, ``make mend-tests`` (24 verdicts, all pass), and CI on a clean
clone of ``e73894b`` with an empty ``HOME`` (18 passed, 0 failed). Not done: a whole
sign-off under the release bars or on a clean clone, the 3200 grade's ``restart`` with a 600 ns
power-up reset, and a run that lowers ``WRLAT`` between back-to-back writes. The 4266 grade's
worst setup path, a scan port bounded by one clk_core period, keeps 7.5 ps after the flow's ECO
stage repaired it (run 032).

Release 1.11
------------

Release 1.11 mends the last case of release 1.10's CKE fault in the source of every configuration
and lays out the 3200 grade, the 4266 grade and the north-edge derivative again from that source.
Run 031 gives the layouts and sign-offs.

- The three resets low together with both ``dfiC_init_complete`` inputs among bursts, as when the
  PHY is reset with the block, took ``cke`` to 0 at once, inside tRDPDEN or tWRPDEN, because that
  was the condition of release 1.10's power-up clear. The CKE state of both channels is now cleared
  once ``pclk`` has sampled the core reset at 48 edges in a row, after the longest hold has run out,
  so the clear changes nothing in use (``mend/cke_reset_all_clear_rtl.patch``). At power-up
  ``core_rst_n`` must stay low for 50 ``pclk`` cycles.

The run ``cke_reset_clear`` fails on release 1.10's source and passes on this one (``make
mend-tests``, 22 verdicts). The interface specification gives the clear and the power-up rule
(Channel enable and CKE, Clocks and resets), with no exception for any reset.

What was checked: the whole sign-off with ``--record`` in the project's build folder on the files
of commit ``293ba49``: ``dre_top`` SIGNOFF PASS, 29 passed; ``dre_top-4266`` SIGNOFF PASS, 29
passed; ``dre_top-4266-north`` SIGNOFF PASS, 28 passed. Also the project's equivalence proof and
every own check on all three, each configuration's hand-off views against flat timing (within 0.5
ps), ``make north-compare-pins``, ``make mend-tests`` and ``make mend-fourstate-bad``, and CI on a
clean clone of ``f6591d4`` with an empty ``HOME`` (18 passed, 0 failed). Not done: a
whole sign-off under the release bars or on a clean clone, and a bench run with ``pclk`` faster
than 100 MHz. The sign-off's bench keeps a power-up reset of 12 clk_core cycles; with 600 ns the
3200 grade's ``restart`` fails in the model's gap check, on release 1.10's RTL as well, for a cause
not found (run 031).

Release 1.10
------------

Release 1.10 mends two faults of earlier causes in the source of every configuration and lays out
the 3200 grade, the 4266 grade and the north-edge derivative again from that source. Run 030 gives
the layouts and sign-offs.

- Per-bank refresh at the quarter rate: once 3 rounds were pending, each new round ended the
  precharge hold and refreshed the waiting PREA's rank again within tRFCpb, so the PREA never
  issued and the replay stopped. The hold is now disarmed at 4 pending rounds and armed again only
  when none is pending (``mend/refresh_rounds_rtl.patch``).
- A reset of all three domains among bursts took ``cke`` to 0 at once, inside tRDPDEN or tWRPDEN.
  Every reset kept the CKE state from then on, and a channel cleared it only while all three
  resets were low and its ``dfiC_init_complete`` was low, as at power-up
  (``mend/cke_reset_all_rtl.patch``).

The runs ``prea_refresh_rounds`` and ``cke_reset_all`` fail on release 1.9's source and pass on this
one (``make mend-tests``). The interface specification gives the hold's count and cycles, the
power-up clear, the cycle in which ``cke`` falls in a core reset, and the sharing of a start
sequence that an earlier Start began and that completes after a Stop.

What was checked: the whole sign-off with ``--record`` in the project's build folder on the files
of commit ``c26fa2f``: ``dre_top`` SIGNOFF PASS, 29 passed; ``dre_top-4266`` SIGNOFF PASS, 29
passed; ``dre_top-4266-north`` SIGNOFF PASS, 28 passed. Also the project's equivalence proof and
every own check on all three, each configuration's hand-off views against flat timing (within 0.4
ps), ``make north-compare-pins``, and ``make mend-tests`` (20 verdicts) on the files of commit
``0674710`` and in CI on a clean clone of ``2ac183d`` (18 passed, 0 failed). Mutant 19, the APB reset stuck high in the CKE clear, survived the sign-off's bench on
every configuration and failed the four-state check. Not done: a whole sign-off under the release
bars or on a clean clone, and a bench run that drove the CKE clear among bursts.

Release 1.9
-----------

Release 1.9 keeps release 1.8's source and lays out the north-edge derivative again, so that all
three configurations are signed off. Run 029 gives the cause, the layout and the sign-offs.

The derivative failed the sign-off's clocks check in release 1.8: its 300 DFI registers came 26 ps
after the mean of all clk_core registers, and the latest 48.8 ps (bar 46.9 ps). Its tree stage
had taken the 4266 grade's routing allowance of 25 ps on the band taps, but in the derivative the
DFI tree, whose registers spread along the whole north edge, grows more from the tree stage's
estimate to the routed layout than the band trees do. It now has an allowance of its own, 8 ps on
the DFI tap and none on the band taps (``north/settings.tcl``), and its DFI registers lie within
18.2 ps of the mean. The two grades' layouts are release 1.8's (run 028).

What was checked: the whole sign-off with ``--record`` in the project's build folder on the files
of commit ``5864fb1``: ``dre_top`` SIGNOFF PASS, 29 passed; ``dre_top-4266`` SIGNOFF PASS, 29
passed; ``dre_top-4266-north`` SIGNOFF PASS, 28 passed. Also the project's equivalence proof and
every own check on the two 4266 configurations (the 3200 grade's are run 028's, on the same
layout); the 4266 grade's and the derivative's hand-off views against flat timing (within 0.4 ps)
and ``make north-compare-pins``. Under the release bars (``--release``) in the same build folder,
on the files of commit ``e93bd82``: SIGNOFF PASS for all three (30, 30 and 29 passed). Not done: a
whole sign-off on a clean clone.

Release 1.8
-----------

Release 1.8 mends a sixth fault against JEDEC LPDDR4 in the source of every configuration and lays
out each handed-off configuration again from that source, as release 1.7 did: the 3200 grade
(``signoff/dre_top.toml``), the 4266 grade (``signoff/dre_top_4266.toml``) and the north-edge
derivative (``signoff/dre_top_4266_north.toml``). Run 028 gives the layouts and sign-offs.

The fault: a core reset among READ or WRITE bursts took ``cke`` to 0 inside tRDPDEN and tWRPDEN,
because each rank's CKE register and hold counters in the scheduler and the DFI ``cke`` register in
the channel were reset with the rest of the core. They now take a reset of their own that is low
only while the core, fabric and APB resets are all low, as at power-on
(``mend/cke_reset_rtl.patch``, after ``mend/cke_rtl.patch``). In a core reset alone the channel
stops being active, so ``cke`` falls under the rules of every other change (Channel enable and CKE
in the interface specification): RDLAT + 9 after a READ's CAS-2, max(``T_WRP``, ``WRLAT`` + 5) + 1
after a WRITE's, tCMDCKE after a part and tCKE after the last change. With no hold pending it
falls about eight cycles into the reset, after the three cycles without a part that every change
needs. ``mend/cke_reset_bench.patch`` holds the checker to the same rules in a core
reset and adds the run ``cke_core_reset``, which fails on release 1.7's source and passes on this
one (``make mend-tests``).

The interface specification also states four points of the design as it is: the three-cycle wait
of a ``cke`` change counts cycles held by tXP too; the READ and WRITE holds apply to a rise as well;
a refresh round pending when a re-open ACT issues waits for its RD or WR; and the refresh interval
timer runs on while no rank is enabled.

Also in this release, the repair stage marks the buffers on port nets don't-touch before it
repairs, since setup repair once took out the buffer on ``apb_paddr[3]`` and the sign-off's
electrical check failed (run 028).

What was checked: the whole sign-off with ``--record`` in the project's build folder on the files
of commit ``7590bab``: ``dre_top-4266`` SIGNOFF PASS, 29 passed; ``dre_top-4266-north`` SIGNOFF FAIL,
27 passed, clocks failed (port registers 48.8 ps from the mean, bar 46.9 ps); ``dre_top`` not run.
Also the project's equivalence proof
and every own check on all three; the 3200 grade's hand-off views against flat timing; ``make
mend-tests`` (16 verdicts, each of the eight runs on both grades) in clean-clone CI runs of
``c8fdc1a`` and ``7590bab`` (17 passed, 0 failed). Open: the derivative's clocks check and the 3200
grade's whole sign-off. Not done: a whole sign-off under the release bars on a clean clone, the
4266 grade's and the derivative's hand-off views, and ``make north-compare-pins``. A reset of all three domains at once among bursts still takes ``cke`` to 0 at once.

Release 1.7
-----------

Release 1.7 mends five faults against JEDEC LPDDR4 and the interface specification in the source
of every configuration, and lays out each handed-off configuration again from that source: the
3200 grade (``signoff/dre_top.toml``, in the site of releases 1.0 and 1.1), the 4266 grade
(``signoff/dre_top_4266.toml``, release 1.5's function in the same site) and the north-edge
derivative (``signoff/dre_top_4266_north.toml``). Run 027 gives the layouts and sign-offs.

The faults and their mends (``mend/``, applied after each grade's patches):

- ACT-1 sent R11 and R16 on each other's CA pins. The encoder now sends R11 R10 R16 BA2 BA1 BA0 on
  the second edge, as the JEDEC command truth table has it, and the checker decodes it so
  (``mend/cke_rtl.patch``, ``mend/replay_bench.patch``).
- A beat with two entries of one channel took three cycles, because the ingest read ahead on the
  guess that the beat would be taken. The macros are now read at the entry after the head only in
  a cycle in which the output register takes the head (``mend/ingest_rtl.patch``).
- After a ``rank_enable`` change refresh went to the ranks enabled before it. The refresh block now
  keeps the ranks that a round has served and takes the lowest enabled rank still owed, and checks
  the target against ``rank_enable`` in the cycle in which an Apply lands
  (``mend/refresh_rtl.patch``).
- Per-bank refresh at the quarter rate starved every PREA and the replay stopped. A waiting PREA of
  the head or of a start sequence now holds its rank's next per-bank refresh, at most until 4 rounds
  are pending (``mend/refresh_rtl.patch``).
- CKE ignored power-down entry and exit. Each rank's ``cke`` now waits for tRDPDEN or tWRPDEN after
  its last CAS-2, tCMDCKE after a command part and tCKE after its last change, and the rank takes no
  command part for tXP after a change (``mend/cke_rtl.patch``).

Seven directed runs test them (``make mend-tests``, ``doc/testbench.rst``, Tests of the replay
mends). The specification states the rules that the mends set (CA encoding, Channel enable and CKE,
Refresh). Also in this release:

- The shift-mode constraints hold the scan flops' SE pins rather than ``scan_en``, so the project's
  own timer clocks the pclk register banks behind the clock gates in shift mode, and the hand-off's
  ``dre_top_shift.sdc`` is that file.
- CI runs the flow checks, the equivalence proof and the placed spare check on the north-edge
  derivative, and the floorplan checks hold the requirements' keep-out, utilization and aspect
  ratio as constants, with a bad settings file for each.
- Every grade keeps the outline of releases 1.0 to 1.5 (n = 224); the floorplan no longer stops on
  a netlist that outgrows it, and the utilization check reports it.
- The tree stage moves the three clk_core taps later with one buffer beside each tap, not one
  shared by all three.

The ECO flows of releases 1.1 and 1.5 (``eco/eco.mk``, ``eco/eco2.mk``, ``eco/eco2_bench.mk``,
``eco/eco2_checks.mk``, ``eco/hot_rate.tcl``, ``eco/stop_on_mismatch.tcl`` and the configurations
``eco/dre_top_eco1.toml`` and ``eco/dre_top_4266_eco2.toml``) stay in the tree, outside the build
and CI; they run at commit ``467b54e``. So do the layouts of releases 1.0, 1.1, 1.4 and 1.5.

What was checked: the whole sign-off of each configuration with ``--record`` in the project's
build folder on the files of commit ``7836643``, SIGNOFF PASS with nothing pending (``dre_top`` 29
passed, ``dre_top-4266`` 29, ``dre_top-4266-north`` 28); the project's equivalence proof, every own
check, the hand-off views against flat timing, ``make mend-tests`` and a clean-clone CI run. Not
done for this release: a whole sign-off under the release bars on a clean clone. Three mutants of the
mended logic and one of ``T_RC``'s short flag survive (run 027), and the 4266 grade's DFI port
registers lie up to 42.4 ps from the mean of its clk_core registers, against a bar of 46.9 ps.

Release 1.6
-----------

Release 1.6 is commit ``e9edb51`` (release run 026). It is release 1.5's design on a layout for the
two exerciser sites whose PHY lies on the block's north side, where a turned instance of release
1.4 or 1.5 is not legal because the kit's rows run east to west (``doc/floorplan_north.rst``;
``doc/integration.rst``, Release 1.6). The RTL is release 1.5's, with the ``hot_rate`` and
``stop_on_mismatch`` changes synthesized as RTL from the same source folder (``build/eco2/src``),
and so are the ports, clocks, modes, constraints and the 4266 grade's targets. Releases 1.0, 1.1,
1.4 and 1.5 give their routed DEFs byte for byte. From a clean clone with an empty build folder,
all five configurations gave SIGNOFF PASS under the sign-off command's release bars, with nothing
pending, and every own check passed (run 026).

What changed:

- A configuration of its own, ``signoff/dre_top_4266_north.toml`` (``dre_top-4266-north``), built
  by ``make north-*`` in ``build/north`` with ``grade/settings_4266.tcl`` and then
  ``north/settings.tcl``.
- Outline 181.44 x 120.96 um (n = 224, the grade's area, long edges north and south), keep-out at
  the northeast corner; ``dfi0_*``, ``clk_core`` at the split and ``dfi1_*`` on the north edge on M5
  tracks clear of the core straps, the host interfaces on the south edge with ``m_axis_*`` first,
  scan on the west, ``tmon_hot`` on the east.
- The five FIFO macros in a band 16.2 um above the south edge, the ingest pair facing each other
  across the unpacker's channel at the split with each queue macro beside it facing out into its
  channel's column; the pattern macros back to back at the split under the DFI rows; the M7 lattice
  centred on the mismatch FIFO (``north/floorplan_macros.tcl``, ``north/floorplan_pins.tcl``).
- The flow scripts take the outline step, keep-out corner, macro and pin plans, port strip, the
  clock tree's two halves and the scan ports' edge as settings, with the releases' choices as the
  defaults; the floorplan stops when a fixed outline no longer holds the netlist.
- The floorplan check holds a layout with a pin plan to its edges, order, layers and the straps,
  its macros to their planned sides, and its keep-out to its corner; three damaged copies fail it.
  The utilization check and the hand-off's abstract check follow the keep-out corner and pin plan.
- New reports: path classes for the issue loop, queue read to the head register, ingest to the
  queues, compare to the mismatch FIFO, limits to trackers and stop to the schedulers
  (``scripts/report_classes.tcl``); func hold on every DFI port with the DFI registers' arrival
  (``scripts/report_port_hold.tcl``); the global router's demand from its guides
  (``scripts/picture_congestion.py``); the abstract's pins against release 1.5's
  (``scripts/compare_lef_pins.py``).
- ``make signoff`` and ``make handoff`` include the derivative; CI builds it through placement
  with its floorplan check, the check's bad copies and its early sign-off.

What was checked: placed timing by class before the tree, with the grade's beside it; the tree's
insertion, skew, offsets and the DFI registers' spread at SS and FF; func hold at FF on every DFI
port; every own check, the project's equivalence proof, the floorplan check and its three bad
copies, the spare check and its bad copy, the hand-off views against flat timing (within 0.4 ps)
and the abstract's pins against release 1.5's; the record and release sign-offs (runs 025 and 026).

What was not checked adds to release 1.5's list:

- The plan's compare-to-mismatch budget for channel 1 (about 400 ps of 880) was checked as slack
  (+445.1 ps routed), not as a delay.
- The global router's demand picture is an estimate from its guides.
- No item carried from release 1.5 was closed: the bit-ahead-of-synchronizer and ``hot_rate``
  synchronizer-bypass hand mutants, mutant 16, the events in the cycle of Start, a Start while old
  reads return and events lost in a fabric reset, synchronizer MTBF at 0.9375 ns, the queue
  macro's write-to-read spacing with ``rclk`` 100 ps early on typical-only views, DRC on 50 of 247
  windows, one RC set, no run at clk_fab 533.3 MHz, the bench's 3200 counts for the limits other
  than latencies and tDQSCK, and no ``dont_touch`` flags for release 1.5's spares in its DEF.

Release 1.5
-----------

Release 1.5 is commit ``0e5d86d`` (release run 024). It adds ``CONTROL.stop_on_mismatch`` (bit 3)
to the LPDDR4X-4266 grade: while it is set, the first mismatch event of either channel stops the
replay of both, as ``COMMAND.stop`` does (interface specification, Stop on mismatch), and ``ID``
reads version 3. The change is metal-only on release 1.4's layout, on its spare cells
(``doc/eco_stop_on_mismatch.rst``). The 3200 grade stays release 1.1, and releases 1.0, 1.1 and
1.4 give their routed DEFs byte for byte. From a clean clone with an empty build folder, all four
configurations gave SIGNOFF PASS under the sign-off command's release bars, with nothing pending,
and every own check passed (run 024).

What changed:

- The RTL, model and bench changes are patches on the grade's copy (``eco/stop_on_mismatch_*.patch``),
  applied in ``build/eco2/src``. Synthesis of the changed RTL adds three flops and four gates.
- The layout takes 11 spares (3 SDFHx1, AOI22, 2 NAND2, 2 INV, AOI21, 2 OAI21) in groups g16,
  g19 and g30 and rewires 34 nets on M1 to M7 and the vias between them, by the map
  ``eco/stop_on_mismatch_map.txt`` and the ECO stage ``eco/stop_on_mismatch.tcl`` on release 1.4's
  routed and filled database. No cell is added, removed, moved or resized, no fill is placed
  again and nothing is repaired. 1,069 spares stay free, and every group keeps free gates.
- Its sign-off configuration ``signoff/dre_top_4266_eco2.toml`` holds ports, pins, pin order,
  outline, base layers and M8, V8 and M9 to release 1.4's routed DEF, with goals of 0 cells added,
  removed, moved or resized and at most 51 nets rerouted (35 were), and lists the new bit's spare
  synchronizer as a crossing.
- The spare check tells taken spares from free ones and reports the free spares' reach (27.94 um,
  as before), and the hold-buffer check counts a spare taken for hold.
- The project's equivalence proof names the taken flops after their registers, and turns round
  the two that hold the complement (``tools/eqcheck.sh``).
- The locked bench, checker and model now carry the Start-window checks that release 1.4 applied
  as a patch. The sign-off's mutant run catches mutant 94 on all four configurations.

What was checked, beyond release 1.4: the trial of one spare flop and one gate through the
sign-off's ``frozen``, ``crossings``, ``equiv`` and ``rtl``; every path that the change makes or
lengthens and the two clock leaves it loads, before and after (``make eco2-paths``); the change's
bench on release 1.4's RTL, where five runs fail as they must; seven of eight hand-made mutants
of the new logic; the record and release sign-offs of the change (runs 023 and 024).

What was not checked adds to release 1.4's list:

- A copy of the RTL that reads the new bit ahead of its synchronizer survives the bench, whose
  window for the ``CONTROL`` write allows for either APB edge (``doc/testbench.rst``, Stop on
  mismatch). An event in the cycle of the Start's pulse, a Start while failing bursts of before it
  still return, and events lost in a fabric reset in ``OVERFLOWS`` are not run.
- The three new flops are in no scan chain, and about 38 stuck-at faults of the new logic are
  lost to the test program (counted by hand).
- The DEF still carries no ``dont_touch`` flags for the spares.
- The record runs of releases 1.0, 1.1 and 1.4 were not repeated; the release bars compared every
  recorded figure of the four configurations.

Release 1.4
-----------

Release 1.4 is commit ``1e43be3`` (release run 022). It lays the LPDDR4X-4266 grade out again with
45 groups of spare cells, so that the grade's next change can be made with metal and via edits
only (``doc/spares.rst``; ``doc/integration.rst``, Metal-only changes). The grade's RTL, function,
constraints, ports, pin shapes, pin order and outline are release 1.3's, and so are its
floorplan, placement, scan chains and clock trees, byte for byte up to the tree stage. The 3200
grade stays release 1.1, without spares, and the layouts of releases 1.0 and 1.1 are byte for
byte those of release 1.3's commit. From a clean checkout with an empty build folder, all three
configurations gave SIGNOFF PASS under the sign-off command's release bars, with nothing pending,
and every own check passed (run 022).

What changed:

- The grade's flow has a stage ``spares`` after the clock tree (``flow/spares.tcl``), with the
  kit, count and places in ``grade/settings_4266.tcl``. It adds 1,080 cells (24 in each group: two
  SDFHx1 flops, 18 gates, buffers and delay cells, four tie cells), 119.4 um2, 1.72% of the cells.
  Releases 1.0 and 1.1 do not run it.
- ``make g4266-check-spares`` checks the spares on the routed layout (placed, tied, unloaded, in
  no chain and on no clock net, outside every halo and the keep-out, within 30 um of every logic
  cell and every flop of each clock domain), and ``make g4266-check-spares-bad`` (in ``make
  own-checks-bad``) sees it fail on a copy that lost a group and a tie connection. The SLVT,
  hold-buffer and scan checks leave the spares out by their prefix.
- Five recorded figures of the grade moved, each by the spares (run 021): cell area 9,180.72 to
  9,300 um2, wire length 331,094 to 332,295 um, setup slack 73.86 to 72.74 ps, hold slack 8.94 to
  13.05 ps and power 65.2501 to 65.2507 mW.
- The interface specification gives the window of the first command after a Start (Start timing)
  and the ``pclk`` cycle in which ``STATUS.core_reset`` reads clear after ``presetn`` (Clocks and
  resets). ``tests/cases/bench_start_window.patch`` checks both against the locked model and
  bench, which it does not edit; ``make start-window`` shows it passing on all three
  configurations and killing the RTL copies that start 1, 2 and 4 cycles early, one that starts 2
  cycles late, and mutant 94 (``doc/testbench.rst``, Start bound).

What was checked, beyond release 1.3: the grade's layout with spares through the whole sign-off,
with and without the record flag and under the release bars; the spare check; the worst path of
each clk_core class at placement and after routing against release 1.3's; release 1.0's and
1.1's routed DEFs against a build of release 1.3's commit; the Start window and reset-status
patch on the three configurations and five RTL copies (run 021); whether the model's re-open
mend changes any run of the three sign-off benches (it changes none, ``make start-reopen``).

What was not checked adds to release 1.3's list:

- The Start window and the ``STATUS.core_reset`` cycle are checked by a patch outside the
  sign-off's benches, which are locked (``make start-window``, which CI runs). Mutant 94 still
  survives the sign-off's mutant run. A record behind a DES held over a Stop is still
  bounded one cycle tighter than the specification in the benches of releases 1.0 and 1.1.
- No metal-only change has been made on the spares, and the sign-off's ``[frozen]`` check with
  ``base_layers`` has not run on one (both done in release 1.5). The DEF does not carry the ``dont_touch`` flags of the spare
  gates, so a change that starts from the routed DEF must set them again (the spare check finds
  the spares by their prefix, not by the flag).
- The clk_core flops' worst reach, 27.8 um, leaves about 2 um to the plan's 30 um.
- The record runs of releases 1.0 and 1.1 were not repeated in run 022, nor the grade's, whose
  record run is run 021's on the same layout. The release bars compared every recorded figure of
  the three, and none differed.

Release 1.3
-----------

Release 1.3 is commit ``1168871`` (release run 020). It signs the LPDDR4X-4266 grade off: the
layout, RTL and constraints of release 1.2's grade are unchanged, and its bench now checks the
grade at its own clock ratio, latencies and tDQSCK. From a clean checkout with an empty build
folder, all three configurations gave SIGNOFF PASS under the sign-off command's release bars, with
nothing pending, and every own check passed (run 020).

What changed:

- The register file models in ``tb/macros`` compare ``$realtime`` instead of ``$time`` in whole
  nanoseconds, for every configuration. Releases 1.0 and 1.1 were signed off again on them, and
  their routed databases are those of runs 009 and 011 byte for byte.
- The grade's copy applies four bench patches after release 1.1's three (``G4266_PATCHES``):
  ``grade/bench_4266.patch`` (clk_core period, throughput figure), ``grade/bench_4266_clock_ratio.patch``
  (the model takes Start from the APB setup cycle and holds only the DES records due between a
  Stop and the next Start, the APB master drives ``psel`` and the address together, ``restart``
  lifts the refresh minimum before it writes the hot bit), ``grade/bench_4266_dqsck.patch``
  (tDQSCK of 3 to 8 tCK) and ``grade/bench_4266_latency.patch`` (``WRLAT`` 9, ``RDLAT`` 20 and
  the ``T_R2W``, ``T_WRP`` and ``T_WTR`` that follow). The other limits stay the 3200 cycle counts
  (``doc/testbench.rst``, Speed grade LPDDR4X-4266).
- ``signoff/pending`` is empty.
- Diagnostic copies of the grade's bench, outside its sign-off: every limit of the 4266 bin from
  its JEDEC values (``make g4266-bench-jedec``), the register maxima (``make g4266-bench-range``)
  and the event loss with ``m_axis_tready`` high (``make g4266-event-rate``). The copies of release
  1.2's diagnostics that the grade's bench now holds are gone.

What was checked, beyond release 1.2: the grade's twelve bench runs, the same on the synthesized
and final netlists, coverage (99.8% of lines, 98.9% of branches) and mutants (29 of 30, 19 of 20
in control logic) at 0.9375 ns; releases 1.0 and 1.1 again on the corrected macro models
(no recorded figure of either moved). The grade's record run wrote two moved figures, both from
its bench: ``bench_cycles`` 25,499 (was 25,073) and ``power_mw`` 65.250 (was 65.261).

What was not checked adds to release 1.2's list:

- The model's Start bound lies 7 clk_core cycles before the design's first command, and no run
  catches a Start up to 4 cycles early (``doc/testbench.rst``, Start bound).
- The grade's bench programs the 3200 cycle counts for every limit but the six of the 4266 bin.
  The JEDEC copy passes all twelve runs in Verilator and gives 17,066 MB/s, and in the simulator
  fails ``restart`` on the model's re-open flag, a listed miss with its mend in
  ``tests/cases/model_reopen_start.patch``.
- The two mutants that survive at 1.25 ns survive at 0.9375 ns, each listed with the run that
  would catch it (``doc/testbench.rst``, Speed grade LPDDR4X-4266).
- The record runs of releases 1.0 and 1.1 were not repeated in run 020. Their ``make signoff``
  runs matched every recorded figure, and their rows stay those of run 011.
- Still open from release 1.2: the synchronizers' MTBF at 0.9375 ns (no metastability data), the
  queue macro's write-to-read spacing with ``rclk`` 100 ps early (typical-only views), a run at
  clk_fab 533.3 MHz, DRC on 50 of 247 windows, one RC set for every corner, and the surviving
  ``hot_rate`` synchronizer-bypass mutant.

Release 1.2
-----------

Release 1.2 is commit ``fa49afa`` (release run 017). It adds the LPDDR4X-4266 grade of
``dre_top``: the release 1.1 function with clk_core at
0.9375 ns (1066.67 MHz), the same ports, pin shapes, pin order and outline, and its own synthesis,
placement, clock trees and routing (``doc/grade_4266.rst``, runs 012 to 016). The 3200 grade is
release 1.1 as it was: ``make finish`` and ``make eco1-finish`` rebuild the routed databases of
runs 009 and 011 byte for byte.

What changed:

- The functional constraints take clk_core's period from ``CORE_PERIOD_PS`` (1,250 ps when unset)
  and derive the setup uncertainty and the crossing and reset bounds from it. The flow takes a
  grade's settings file and build folder (``FLOW_GRADE``, ``FLOW_BUILD``); the floorplan can keep
  a given outline (``outline_steps``).
- The clock tree hangs clk_core macro pins on the band trees only, and its tap balance counts a
  routing allowance per tap (0 in the 3200 grade, 25 ps on the band taps in the 4266 grade).
  Neither changes the 3200 grade's trees.
- ``grade/`` holds the grade's settings, make rules and bench patch; ``make g4266-source`` makes
  its copy of the release 1.1 source, with ``design.json`` giving clk_core as 0.9375 ns.
- ``signoff/dre_top_4266.toml`` signs the grade off with its locked limits and a ``[frozen]`` table
  on release 1.1's routed database (ports, pins, pin order, outline). The entries that the three
  configurations share stand once in ``signoff/dre_top_shared.toml``.
- The specification states the JEDEC latency settings of the 4266 bin that the grade covers and
  three limits of use of the grade (write latency set B, the event drain at clk_fab 500 MHz, traces
  of FULL entries only).

The grade is not signed off. Its layout passes every layout, timing, clock, power and IR check of
the sign-off command and every own check, but five of the twelve bench runs fail at 0.9375 ns on
faults of the locked bench and model, and with them their gate-level runs, coverage and mutants;
``signoff/pending`` lists them, so the command gives SIGNOFF OPEN, and SIGNOFF FAIL on exactly
those items under its release bars (run 017). Releases 1.0 and 1.1 gave SIGNOFF PASS under the
release bars in the same run, with every figure as in run 011. A diagnostic copy of the bench
with the faults mended passes all twelve runs (``doc/testbench.rst``, At release 1.2). What was not
checked adds to release 1.1's list: coverage and mutants at the grade's clock, a bench run with the
grade's largest covered latencies, the event loss case of the limits of use, the DQ occupancy check
with the 4266 bin's tDQSCK, and the synchronizers' MTBF at the shorter period. After the release,
diagnostic copies of the bench ran the latencies, the event loss case and the DQ check with the
4266 tDQSCK (run 018). They changed no file of the release and stood outside its sign-off;
release 1.3 takes the mends, latencies and tDQSCK into the grade's bench. The event loss starts at about the 230th failing burst, not the 280th
that the interface specification of release 1.2 gave, and the specification now says so.

Release 1.1
-----------

Release 1.1 is ``dre_top`` at commit ``28a8e26``: release 1.0 with ``CONTROL.hot_rate``, which
sets the refresh interval to ``T_REFI`` / 4 while the die is hot, and ``ID`` version 2 (interface
specification, Refresh and Releases). It was made as a functional ECO on the release 1.0 database
after its timing ECO stage (``doc/eco_hot_rate.rst``, run 010), so the ports, pin shapes and order,
outline, clock trees and the place of every release 1.0 cell are kept: 35 cells were added, none
removed, resized or moved, and 89 nets rerouted. From a clean checkout with an empty build folder,
``make signoff``, ``make handoff`` and the sign-off command's record and release runs on both
configurations gave SIGNOFF PASS with nothing pending, and every own check passed on both
databases (run 011).

What changed from release 1.0:

- The RTL, reference model and testbench changes are the patches ``eco/hot_rate_rtl.patch``,
  ``eco/hot_rate_model.patch`` and ``eco/hot_rate_bench.patch``; ``make eco1-source`` applies them
  to a copy in ``build/eco1/src``. The release 1.0 files are unchanged, and ``make finish`` still
  builds the release 1.0 database with the figures of run 009.
- ``eco/hot_rate.tcl`` makes the netlist change by hand on the release database. The release's
  timing ECO stage and finish stage then run unchanged on the result; the timing ECO stage found
  nothing to repair.
- ``signoff/dre_top_eco1.toml`` signs release 1.1 off with the same locked limits, a ``[frozen]``
  table on the release database and the ECO's own targets, fixed from its plan before the first
  ECO run.
- ``make handoff`` builds the release 1.1 views from the ECO database into
  ``build/eco1/flow/handoff`` (the Liberty views agree with flat timing within 0.4 ps), and those
  of release 1.0 as before.
- Software sees ``CONTROL`` bit 2 and ``ID`` = 0x44524522. The scan chains 3 and 4 are two and one
  flops longer (``doc/integration.rst``, Scan).

What was checked, beyond the release 1.0 list below: the equivalence checker proves the ECO netlist equal to the
patched RTL; the patched testbench fails on the release 1.0 RTL (``make eco1-bench-release``); the
own checks pass on the ECO database, with the four-state reset simulation on the patched RTL and the
ECO netlist, and the floorplan and scan rules add no miss to those of the release's routed database
(which misses one alike: the mismatch register file's logic lies 0.8 um west of its centre, a rule
that the placed design meets). What was not checked adds two items to the release 1.0 list: a hand-made mutant that
reads ``hot_rate`` ahead of its synchronizer survives the bench, which leaves the synchronizer to the
sign-off's crossing check, and the ECO's two hold buffers count with the logic in the hold-buffer
check.

Release 1.0
-----------

Release 1.0 of Parapet-DRE is ``dre_top`` at commit ``a2cba0c``: the LPDDR4X traffic replay
engine, one flat block on ASAP7 at 800 MHz with 51,132 synthesized cells and seven SRAM macros. The
RTL has been frozen since ``c69973e``. From a clean checkout with an empty build folder, ``make
signoff``, ``make handoff`` and the sign-off command's release run gave SIGNOFF PASS with nothing
pending, and every own check passed (run 009).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- RTL (``rtl/``), the self-checking testbench and its reference model (``tb/``, ``model/``), and
  the Murphi model checks.
- Constraints by mode (``constraints/``), the flow from synthesis through the ECO stage to GDS
  (``flow/``, ``tools/``), the sign-off configuration (``signoff/``) and the own checks
  (``scripts/``, ``tests/cases/``).
- The hand-off views that ``make handoff`` builds from the routed database after the ECO stage:
  database, DEF and GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, the netlist with and
  without physical cells, and the resolved SDC of both modes (``doc/integration.rst``, Views).
- The specification, plan, floorplan, integration notes, design review, model checks and testbench
  notes (``doc/``), and the run records (``runs/``).

Runs behind it
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it settled
   * - 007
     - the first whole sign-off with SIGNOFF PASS, on the layout of run 005
   * - 008
     - the flow's extraction and timing agree with the sign-off's, the offsets are aimed again
       and the ECO stage is added
   * - 009
     - the closing run from a clean checkout: flow, ECO stage, hand-off, whole sign-off, release
       bars and the record in ``runs/signoff.csv``

What was checked
~~~~~~~~~~~~~~~~

- The sign-off command: 29 checks passed, 5 not applicable (no frozen view, no antenna rules in
  the kit, no rebuilt view, no hardened level, no listed fault), under its release bars.
- Own checks, each seen to fail on a bad input (``make own-checks-bad``, ``make eco-bad``, ``make
  compare-views-bad``, ``make check-floorplan-bad``): SLVT share, clk_core insertion and skew, the
  q_read offsets, hold-buffer area, utilization, the floorplan and scan rules, a shift through every
  scan chain, a four-state reset simulation of the RTL and of the synthesized netlist, the ECO
  stage, and the Liberty views against flat timing (within 0.4 ps on 18 arcs).
- Model checks of the replay, refresh and reset-link rules (``make model``), outside CI.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Nothing is pending in ``signoff/pending``.
- The SRAM macros have typical timing views and no power views: timing through them, the power and
  the IR drop are estimates, and their layouts are black boxes for DRC and LVS.
- The sign-off's DRC deck ran on a sample of 50 of 247 windows, and markers in rules that stock
  blocks break too are not judged. ASAP7 has no device-level LVS deck.
- Crossings inside the two register files that take unrelated clocks, and crossings in shift mode,
  are not searched by the sign-off.
- Two mutants survive, each with the reason that it changes no port (``doc/testbench.rst``).
- The three corners' parasitics come from one set of RC rules.

Known limits of the block
~~~~~~~~~~~~~~~~~~~~~~~~~

- clk_core must run at least as fast as ``clk_fab`` and ``pclk``, and each reset must stay low for
  two cycles of its own clock while every clock runs (interface specification, Limits on use).
- ``WRLAT`` from 4 to 15, ``RDLAT`` from 4 to 24, read data within 32 cycles of its CAS-2, and
  pattern words written only while the replay is stopped.
- At power-up all three resets are asserted together; afterwards each may be pulsed alone.
- The DFI timing assumes that the PHY abuts the east edge (450 ps outside the block each way) and
  balances its registers against the clk_core arrivals in the integration notes.
