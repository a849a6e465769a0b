Release 1.7: the replay mends, laid out again
=============================================

The five mends of release 1.7 (``doc/release.rst``) go into the source of every configuration, and
the three handed-off configurations are laid out again from RTL: the 3200 grade, the 4266 grade
and the north-edge derivative. It ran with 8 threads in the project's build folder. The layouts
were judged at the ECO stage's timing and at the own checks before each whole sign-off.

First mend of the ingest
------------------------

The first mend of the lost cycle kept ``beat_ready`` off the macro pins with a 128-bit hold register
beside the ingest's output register. Synthesized with the other mends it took 72 um2 more than the
unmended ingest, and both grades outgrew the outline of releases 1.0 to 1.5 that they keep:

.. code-block:: text

   4266 grade  OUTLINE cells 8436.7 um2 (13045 flops at 0.3645), macros 2536.6 um2
               OUTLINE die 120.96 x 181.44 um, core less keep-out 20462.1 um2, utilization 53.63%
   3200 grade  utilization 53.55%
   4266 grade  ECO: before, func mode: worst setup -42.8 ps (SS path_delay), 1 failing endpoint
               ECO: resized 8, inserted 235 ... after, func mode: worst setup 10.0 ps

The floorplan script stopped on a fixed outline that no longer held the netlist at 53%; it now lays
the netlist out on the outline and leaves the judgement to the utilization check (53 +/- 0.5%). The
mend that went in reads the macros at the entry after the head only in a cycle in which the output
register takes the head, so ``beat_ready`` reaches the macros' address and enable through one
multiplexer between flop-driven choices. The trial layouts with it:

.. list-table::
   :header-rows: 1

   * - Trial, ECO stage before repair
     - Utilization
     - Func setup, SS
     - Func hold, FF
   * - 4266 grade, hold register
     - 53.63%
     - -42.8 ps (path_delay)
     - 16.3 ps
   * - 4266 grade, read at the head + 1 on a load
     - 53.23%
     - +116.2 ps
     - 13.6 ps
   * - 3200 grade, read at the head + 1 on a load
     - 53.09%
     - +136.6 ps
     - 16.8 ps

Clock tree of the 4266 grade
----------------------------

On the first release layout of the 4266 grade the own clock check failed: clk_core insertion 352.2
ps at ``u_ch1.u_pattern.dfi_wrdata[4]``, against 350 ps. The tree stage's balance loop had put the
DFI tap level with the band taps by its estimate (round 4: ``dfi 266.3 north 262.7 south 258.9``),
but its own report at the end of the stage gave ``dfi 320.9 north 286.8 south 280.7``. In between,
the scheduled offsets of the queue macros were 16.3 ps late, so the stage moved every register
later with one buffer ahead of all three taps, placed between them. The three trees did not move
alike, and the DFI tap ended 34 to 40 ps after the band taps. The buffer now goes in beside each
tap (``flow/cts.tcl``, Scheduled offsets):

.. code-block:: text

   before  slow  tap dfi 320.9  north 286.8  south 280.7 ps   insertion 352.2 ps, skew 67.5 ps
   after   slow  tap dfi 295.2  north 285.6  south 285.4 ps   insertion 339.4 ps, skew 54.0 ps

A second balance after that step, tried once, lined the DFI tap up with the band taps' estimate,
which carries their 25 ps routing allowance, and put the routed DFI registers at 354.4 ps; it was
taken out. The 3200 grade also moves its taps in this step (21.4 ps late); with one buffer a tap
its DFI registers come 22 to 28 ps before the band taps, inside their 62.5 ps limit. The north-edge
derivative does not take the step, and its layout is the same with either script.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow, ECO stage before repair)
     - 3200 grade
     - 4266 grade
     - north-edge derivative
   * - cells at the floorplan, utilization
     - 8,326.4 um2, 53.09%
     - 8,355.8 um2, 53.23%
     - 8,355.8 um2, 53.23%
   * - global routing overflow, first routes and final
     - 1,428 and 1 tracks
     - 986 and 8 tracks
     - 2,253 and 3 tracks
   * - func setup SS, hold FF
     - +202.2 ps, +17.0 ps
     - +34.3 ps, +12.1 ps
     - +105.7 ps, +17.5 ps
   * - shift setup SS, hold FF
     - +463.5 ps, +16.5 ps
     - +519.4 ps, +9.3 ps
     - +271.1 ps, +17.5 ps
   * - ECO stage
     - nothing to repair
     - nothing to repair
     - nothing to repair

.. image:: 027_grade_3200_routed.png
   :width: 200

.. image:: 027_g4266_routed.png
   :width: 200

.. image:: 027_north_routed.png
   :width: 300

The routed blocks (``make picture``, ``make g4266-picture``, ``make north-picture``): macros, clock
nets and the keep-out.

Own checks
----------

.. code-block:: text

   make equivalence-final own-checks                  (3200 grade)
   Verdict: EQUIVALENT; SLVT 1.50%, clk_core insertion 287.3 ps, skew 33.8 / 2.6 / 5.3 ps,
   q_read -101.2 / -100.9 ps, hold buffers 5.00%, utilization 53.09%, 16 chains shifted
   (12,905 flops), four-state 0 unknown samples (RTL and netlist)

   make g4266-equivalence-final g4266-own-checks      (4266 grade)
   Verdict: EQUIVALENT; SLVT 4.88%, clk_core insertion 339.4 ps, skew 54.0 / 4.8 / 6.7 ps,
   q_read -102.5 / -100.6 ps, hold buffers 4.99%, utilization 53.23%, chains, four-state,
   spares and floorplan check PASS

   make north-equivalence-final north-own-checks      (north-edge derivative)
   Verdict: EQUIVALENT; SLVT 8.41%, clk_core insertion 294.5 ps, skew 31.9 / 3.9 / 6.9 ps,
   q_read -101.2 / -101.1 ps, hold buffers 5.85%, utilization 53.23%, 16 chains shifted
   (12,908 flops), four-state 0 unknown samples, spares 46 groups, 1,104 cells, reach 25.64 um,
   floorplan check PASS (floorplan and placed)

Sign-off
--------

Each configuration ran its whole sign-off once, with ``--record``, one at a time, on the files of
commit ``7836643``:

.. code-block:: text

   make g4266-signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +39.2 ps   u_ch0.u_refresh.bank_open[8] -> u_ch0.u_refresh.pending_round
     hold/func/FF    +12.2 ps   scan_in[15] -> u_ch0.u_pattern.expected_words[19][56]/SI
     hold/shift/FF    +8.8 ps   (the same path)
     port_skew/func/SS/clk_core 42.4 ps (at most 46.9), u_ch1.u_pattern.dfi_wrdata[4]
     ir VDD 1.28 %, VSS 1.55 %; power 65.66 mW; drc 0 deck markers (50 of 247 windows)
     coverage 99.8 % lines, 99.2 % branches; mutants 27 of 30, 18 of 20; gatesim 24 of 24

   signoff run signoff/dre_top.toml -j 8 --record
   SIGNOFF PASS dre_top: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS  +203.0 ps   u_ch1.u_compare.read_number[0] -> u_ch1.u_compare.read_number[20]
     hold/func/FF    +17.0 ps   u_unpack.g_channel[0].last_record[21] -> u_ch0.u_queue.u_rf.u_macro/wdata_in[36]
     hold/shift/FF   +15.9 ps   s_axis_tdata[18] -> u_ingest.u_rf_lo.u_macro/wdata_in[18]
     port_skew/func/FF/clk_core 28.3 ps (at most 62.5)
     ir VDD 1.13 %, VSS 1.34 %; power 54.78 mW; drc 0 deck markers
     coverage 99.8 % lines, 99.2 % branches; mutants 27 of 30, 18 of 20; gatesim 24 of 24

   make north-signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS  +106.0 ps   u_rst_core.held_n -> u_regs.u_core.limits[156]
     hold/func/FF    +17.5 ps   u_ch1.u_pattern.write_words[15][35] -> u_ch1.u_pattern.write_words[1][17]/SI
     port_skew/func/SS/clk_core 25.1 ps (at most 46.9)
     ir VDD 0.97 %, VSS 1.28 %; power 66.32 mW; drc 0 deck markers
     coverage 99.8 % lines, 99.2 % branches; mutants 27 of 30, 18 of 20; gatesim 24 of 24

The 3200 grade's whole sign-off ran without ``make signoff``'s wrapper, after ``make
equivalence-final own-checks``. The hand-off views of all three (``make handoff``) pass their
abstract and constraint checks, and each Liberty view lies within 0.4, 0.5 and 0.4 ps of flat
timing on its 18 arcs (``make compare-views g4266-compare-views north-compare-views``); the
derivative's 649 pins agree with the 4266 grade's abstract (``make north-compare-pins``). ``make
mend-tests`` and ``make mend-tests-bad`` pass: each of the seven runs passes on both grades and fails
on its fault without its RTL mend, and the judgement fails on a wrong message.

The 4266 grade's DFI port registers spread from 260.1 to 314.1 ps at SS (``make g4266-latency``),
against 249.2 to 273.0 ps in release 1.5; the widest lies 42.4 ps from the mean, inside the 46.9 ps
bar. The records in ``runs/signoff.csv`` are those of these runs; the rows of the ECO
configurations, which no longer build, were taken out.

Not run or not closed
---------------------

- Three mutants of the mended logic survive the 4266 grade's twelve runs: the head's PREA rank
  select stuck at 0 in the precharge-wait flag of channel 1 (survivor 29), bit 3 of a rank's CAS
  hold counter in channel 1's CKE stuck at 1 (survivor 90), and the refresh block's ``|unserved``
  stuck at 1 in channel 0's idle bank (survivor 93). The mends' own runs are not among the twelve
  runs that the mutants are judged on. A new mutant of ``T_RC``'s short flag (survivor 2) also
  survives. The bars hold (27 of 30, 18 of 20), and no test was added in this run.
- The bench copies of ``make start-window`` change the 4266 grade's RTL as it stood before stop on
  mismatch, whose register lines they touch.
- ``cke_exit`` and ``cke_entry`` run at each grade's own period only.
