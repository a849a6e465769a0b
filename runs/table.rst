Runs
====

Setup is the worst clk_core setup slack at SS, hold the worst hold slack of any clock (FF from
the clock tree on), both in functional mode from the flow's own timing unless the stage is
sign-off. Area is the design area that the flow reports, less the 2,537 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 placement
     - detailed placement
     - +80.1
     - 0
     - -23.9
     - 
     - 
     - 8,723
   * - 001 placement, rerun
     - detailed placement
     - -23.1
     - -70.5
     - -23.9
     - 
     - 
     - 8,711
   * - 002 clock tree, stock
     - clock tree (trial)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 002 clock tree, listed taps
     - clock tree (trial)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 003 q_read offset
     - clock tree
     - -60.2
     - -157.6
     - -306.0
     - 
     - 
     - 
   * - 004 first layout
     - GDS
     - +283.7
     - 0
     - -12.5
     - 0
     - 0 router markers
     - 9,000
   * - 004 first layout, sign-off
     - sign-off
     - func met
     - 0
     - -161 (shift, SS)
     - 0
     - 11,553 deck markers (M6.W.2, V6.S.1-2-3)
     - 9,000
   * - 005 layout fixes, first round
     - sign-off (quick)
     - +180.0
     - 0
     - -99.2 (shift, SS)
     - 
     - 0 deck markers
     - 
   * - 005 layout fixes
     - GDS
     - +175.9
     - 0
     - +18.1
     - 0
     - 0 router markers
     - 9,344
   * - 005 layout fixes, sign-off
     - sign-off
     - +182.1
     - 0
     - +16.8 (shift, FF)
     - 0
     - 0 deck markers
     - 9,344
   * - 006 offset allowance (trial)
     - clock tree (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
   * - 007 whole sign-off, recorded
     - sign-off (SIGNOFF PASS)
     - +182.1
     - 0
     - +16.8 (shift, FF)
     - 0
     - 0 deck markers
     - 9,228
   * - 008 offsets aimed earlier, delay-buffer trim (trial)
     - GDS
     - +146.3
     - 0
     - +13.8
     - 
     - 0 router markers
     - 
   * - 008 flow against sign-off
     - GDS
     - +168.9
     - 0
     - +16.3 (shift, FF)
     - 2 tracks
     - 0 router markers
     - 9,327
   * - 008 flow against sign-off, sign-off
     - sign-off (SIGNOFF PASS)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 009 closing run, clean checkout
     - GDS
     - +168.9
     - 0
     - +16.3 (shift, FF)
     - 2 tracks
     - 0 router markers
     - 9,327
   * - 009 closing run, sign-off, record and release
     - sign-off (SIGNOFF PASS)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 010 ECO 1 (release 1.1) on the release 1.0 database, first version
     - timing ECO stage
     - +168.9
     - 0
     - -10.3 (shift, SS, before repair)
     - 
     - 0 router markers
     - not kept (250 repair buffers)
   * - 010 ECO 1, hold buffers on the ID decode
     - GDS
     - +168.9
     - 0
     - +16.4 (shift, FF)
     - 
     - 0 router markers
     - 9,331
   * - 010 ECO 1, sign-off by parts
     - sign-off (all checks pass)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 011 release run, clean checkout: release 1.0
     - sign-off (SIGNOFF PASS, record, release)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 011 release run, clean checkout: release 1.1 (ECO 1)
     - sign-off (SIGNOFF PASS, record, release)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 012 4266 grade, placement at 937.5 ps
     - detailed placement
     - +14.7
     - 0
     - -23.9
     - 
     - 
     - 8,771
   * - 013 4266 grade, first layout
     - GDS (insertion 346.1 ps, DFI registers 46.8 ps from the mean)
     - +108.5
     - 0
     - +15.4 (shift, FF)
     - 2 edges
     - 0 router markers
     - 9,323
   * - 014 4266 grade, macro leaves from the band trees
     - GDS (DFI registers 47.7 ps from the mean)
     - +25.7
     - 0
     - +12.5 (shift, FF)
     - 2 edges
     - 0 router markers
     - 9,320
   * - 015 4266 grade, DFI tap balanced against the mean
     - GDS
     - +61.9
     - 0
     - +9.3 (shift, FF)
     - 1 edge
     - 0 router markers
     - 9,296
   * - 016 4266 grade, sign-off of run 015
     - sign-off (FAIL on bench, gatesim, coverage, mutants and record; then with the pending rows
       and --record, SIGNOFF OPEN)
     - +73.9
     - 0
     - +8.9 (shift, FF)
     - 
     - 0 deck markers
     - 9,181
   * - 017 release run, clean checkout: release 1.0
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 017 release run, clean checkout: release 1.1 (ECO 1)
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 017 release run, clean checkout: 4266 grade
     - sign-off (SIGNOFF FAIL under the release bars on the pending bench items only)
     - +73.9
     - 0
     - +8.9 (shift, FF)
     - 
     - 0 deck markers
     - 9,181
   * - 019 4266 grade, corrected bench, on run 015's layout
     - sign-off (SIGNOFF PASS under the release bars)
     - +73.9
     - 0
     - +8.9 (shift, FF)
     - 
     - 0 deck markers
     - 9,181
   * - 020 release run, clean checkout: release 1.0
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 020 release run, clean checkout: release 1.1 (ECO 1)
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 020 release run, clean checkout: 4266 grade
     - sign-off (SIGNOFF PASS under the release bars)
     - +73.9
     - 0
     - +8.9 (shift, FF)
     - 
     - 0 deck markers
     - 9,181
   * - 021 4266 grade with spare cells
     - sign-off (SIGNOFF PASS, record run)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 022 release run, clean checkout: release 1.0
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 022 release run, clean checkout: release 1.1 (ECO 1)
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 022 release run, clean checkout: 4266 grade with spares
     - sign-off (SIGNOFF PASS under the release bars)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 023 ECO 2, stop on mismatch on the spares (release 1.5)
     - sign-off (SIGNOFF PASS, record run)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 024 release run, clean clone: release 1.0
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 024 release run, clean clone: release 1.1 (ECO 1)
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 024 release run, clean clone: release 1.4 (4266 grade with spares)
     - sign-off (SIGNOFF PASS under the release bars)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 024 release run, clean clone: release 1.5 (ECO 2 on the spares)
     - sign-off (SIGNOFF PASS under the release bars)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 025 north-edge derivative, placement
     - detailed placement
     - -2.2
     - -2.2
     - 
     - 
     - 
     - 
   * - 025 north-edge derivative, record run
     - sign-off (SIGNOFF PASS)
     - +102.9
     - 0
     - +15.9 (shift, FF)
     - 1 track (global route)
     - 0 deck markers
     - 9,368
   * - 026 release run, clean clone: release 1.0
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +15.7 (shift, FF)
     - 
     - 0 deck markers
     - 9,211
   * - 026 release run, clean clone: release 1.1 (ECO 1)
     - sign-off (SIGNOFF PASS under the release bars)
     - +168.9
     - 0
     - +16.2 (shift, FF)
     - 
     - 0 deck markers
     - 9,216
   * - 026 release run, clean clone: release 1.4 (4266 grade with spares)
     - sign-off (SIGNOFF PASS under the release bars)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 026 release run, clean clone: release 1.5 (ECO 2 on the spares)
     - sign-off (SIGNOFF PASS under the release bars)
     - +72.7
     - 0
     - +13.1 (shift, FF)
     - 
     - 0 deck markers
     - 9,300
   * - 026 release run, clean clone: release 1.6 (north-edge derivative)
     - sign-off (SIGNOFF PASS under the release bars)
     - +102.9
     - 0
     - +15.9 (shift, FF)
     - 
     - 0 deck markers
     - 9,368

   * - 027 4266 grade, first ingest mend (hold register)
     - ECO stage
     - -42.8 (path_delay; +10.0 after the ECO)
     - -42.8
     - +16.3
     - 
     - 0 router markers
     - 8,437 (floorplan, 53.63%)
   * - 027 4266 grade, ingest read at the head + 1 on a load
     - GDS (own clock check: insertion 352.2 ps)
     - +116.2
     - 0
     - +13.6
     - 
     - 0 router markers
     - 8,356 (floorplan, 53.23%)
   * - 027 release 1.7: 3200 grade
     - sign-off (SIGNOFF PASS, --record)
     - +203.0
     - 0
     - +15.9 (shift, FF)
     - 1 track
     - 0 deck markers
     - 9,261
   * - 027 release 1.7: 4266 grade, one buffer beside each tap
     - sign-off (SIGNOFF PASS, --record)
     - +39.2
     - 0
     - +8.8 (shift, FF)
     - 8 tracks
     - 0 deck markers
     - 9,390
   * - 027 release 1.7: north-edge derivative
     - sign-off (SIGNOFF PASS, --record)
     - +106.0
     - 0
     - +17.5 (func and shift, FF)
     - 3 tracks
     - 0 deck markers
     - 9,594
   * - 028 4266 grade, core-reset mend with the hold loaded in reset
     - sign-off (SIGNOFF PASS, --record); ``cke_core_reset`` failed, not kept
     - +119.6
     - 0
     - +14.6 (shift, FF)
     - 1 track
     - 0 deck markers
     - 8,343 (floorplan, 53.17%)
   * - 028 4266 grade, final mend
     - sign-off: FAIL electrical (port buffer on ``apb_paddr[3]`` removed by repair)
     - -52.0 (path_delay, before the ECO stage; +14.3 after)
     - -97.1
     - +16.5
     - 1 track
     - 0 router markers
     - 8,330 (floorplan, 53.11%)
   * - 028 release 1.8: 3200 grade
     - GDS and own checks; whole sign-off not run
     - +63.1 (ECO stage; not signed off)
     - 0
     - +11.1 (shift, FF, flow)
     - 7 tracks
     - 0 deck markers
     - 8,311 (floorplan, 53.01%)
   * - 028 release 1.8: 4266 grade, port buffers kept
     - sign-off (SIGNOFF PASS, --record)
     - +13.5
     - 0
     - +14.9 (shift, FF)
     - 1 track
     - 0 deck markers
     - 9,429
   * - 028 release 1.8: north-edge derivative
     - sign-off: FAIL clocks (port registers 48.8 ps from the mean, bar 46.9 ps)
     - +67.0
     - 0
     - +16.4 (func and shift, FF)
     - 1 track
     - 0 deck markers
     - 9,470
   * - 029 release 1.9: 3200 grade (run 028's layout)
     - sign-off (SIGNOFF PASS, --record)
     - +62.7 (clk_fab)
     - 0
     - +10.6 (shift, FF)
     - 7 tracks
     - 0 deck markers
     - 9,288
   * - 029 release 1.9: 4266 grade (run 028's layout, built with 8 threads)
     - sign-off (SIGNOFF PASS, --record)
     - +13.5
     - 0
     - +14.9 (shift, FF)
     - 1 track
     - 0 deck markers
     - 9,429
   * - 029 release 1.9: north-edge derivative, its own tap allowance
     - sign-off (SIGNOFF PASS, --record)
     - +34.1
     - 0
     - +12.2 (func and shift, FF)
     - 5 tracks
     - 0 deck markers
     - 9,454
   * - 030 release 1.10: 3200 grade, the mends of the hold and the CKE clear
     - sign-off (SIGNOFF PASS, --record)
     - +194.7
     - 0
     - +7.8 (shift, FF)
     - 3 tracks
     - 0 deck markers
     - 9,296
   * - 030 release 1.10: 4266 grade
     - sign-off (SIGNOFF PASS, --record)
     - +41.2
     - 0
     - +10.3 (shift, FF)
     - 23 tracks
     - 0 deck markers
     - 9,544
   * - 030 release 1.10: north-edge derivative
     - sign-off (SIGNOFF PASS, --record)
     - +63.7
     - 0
     - +10.4 (func and shift, FF)
     - 4 tracks
     - 0 deck markers
     - 9,418
   * - 031 release 1.11: 3200 grade, the CKE clear timed on pclk
     - sign-off (SIGNOFF PASS, --record)
     - +187.0
     - 0
     - +9.6 (shift, FF)
     - 14 tracks
     - 0 deck markers
     - 9,366
   * - 031 release 1.11: 4266 grade
     - sign-off (SIGNOFF PASS, --record)
     - +111.5
     - 0
     - +14.8 (shift, FF)
     - 30 tracks
     - 0 deck markers
     - 9,516
   * - 031 release 1.11: north-edge derivative
     - sign-off (SIGNOFF PASS, --record)
     - +122.3
     - 0
     - +17.5 (func and shift, FF)
     - 5 tracks
     - 0 deck markers
     - 9,527
   * - 032 release 1.12: 3200 grade, the CKE hold with the limits of its burst
     - sign-off (SIGNOFF PASS, --record)
     - +178.8
     - 0
     - +11.3 (shift, FF)
     - 4 tracks
     - 0 deck markers
     - 9,435
   * - 032 release 1.12: 4266 grade
     - sign-off (SIGNOFF PASS, --record)
     - +7.5 (a scan port to a pclk flop, bounded by one clk_core period)
     - 0
     - +16.2 (shift, FF)
     - 4 tracks
     - 0 deck markers
     - 9,486
   * - 032 release 1.12: north-edge derivative
     - sign-off (SIGNOFF PASS, --record)
     - +81.9
     - 0
     - +13.4 (shift, FF)
     - 29 tracks
     - 0 deck markers
     - 9,545

Run 018 built no layout. It ran diagnostic copies of the 4266 grade's bench for its largest
covered latencies, its tDQSCK and the event loss of its limits of use
(``runs/018_g4266_bench_diagnostics.rst``). Run 019 signed the grade off on run 015's layout with
the corrected bench (``runs/019_g4266_signoff_corrected_bench.rst``), run 020 is the release
run of release 1.3 (``runs/020_release_1_3.rst``), run 021 lays the grade out with spare cells
(``runs/021_g4266_spares.rst``), run 022 is the release run of release 1.4
(``runs/022_release_1_4.rst``), run 023 is the metal-only change of release 1.5 on the spares
(``runs/023_eco2_stop_on_mismatch.rst``), run 024 its release run (``runs/024_release_1_5.rst``) and
run 025 the first build and record run of the north-edge derivative
(``runs/025_north_derivative.rst``), run 026 the release run of release 1.6
(``runs/026_release_1_6.rst``) and run 027 the layouts and sign-offs of release 1.7's mends
(``runs/027_replay_mends.rst``), run 028 those of release 1.8's (``runs/028_cke_core_reset.rst``) and run 029 the derivative's tap
allowance and the sign-offs of release 1.9 (``runs/029_north_tap_allowance.rst``), run 030 the layouts and sign-offs of
release 1.10's mends (``runs/030_refresh_rounds_cke_resets.rst``), run 031 those of release 1.11's
(``runs/031_cke_clear_at_pclk.rst``) and run 032 those of release 1.12's
(``runs/032_cke_hold_limits.rst``). The area column of runs 027 to 032 is the cell area that the
sign-off reports where it signed off, else the cell area at the floorplan.
